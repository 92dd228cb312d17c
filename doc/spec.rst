..
   ---------------------------------------------------------------------------
   spec.rst : specification and plan of the Laramie-BRX receiver
   ---------------------------------------------------------------------------

==================================
Laramie-BRX receiver specification
==================================

Laramie-BRX is the receive baseband of a multichannel VHF ground radio. It
takes eight VDL Mode 3 channels from four converter lanes, detects each TDMA
burst, demodulates it, corrects its header and payload, and passes one record
for each burst to the MAC over AXI4-Stream. It is hardened as one flat block,
``brx_top``, on IHP SG13G2 at 115 MHz, with eight channel rings and one output
queue as SRAM macros. The ports, registers and records are given in
:doc:`interface`. The floorplan, clocking and budgets are in sections 7 to 9.

The receiver follows the reference modem (Design and Development of VDL
Mode-2 D8PSK Modem, sections 3.5 to 3.7) in three places. The sync correlator
works on differentially detected samples against a threshold referenced to the
average signal power. The timing loop steers towards the sample phase of
largest average power. Frequency offset is removed in the phase domain after
the decision phase has been formed.

1. Signal formats
=================

1.1 Rates
---------

.. list-table:: Rates at the air rate
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Symbol rate
     - 10,500 symbols/s
   * - Samples per symbol at the lane ports
     - 4 (42,000 complex samples/s per channel)
   * - Words per lane
     - 168,000 words/s (two channels, I and Q)
   * - Lane clock
     - 18.48 MHz, one word in 110 clocks on average
   * - Core cycles per sample and channel
     - 2,738

The lane protocol has no fixed rate. The core sustains at most 2,000,000
complex samples per second on each of the eight channels at once (one sample
in 57.5 core cycles per channel, 47.6 times the air rate). The bound comes from
the demodulator: at that rate eight V/D bursts that end together clear within
the 160 samples that a ring keeps in hand (section 3.7). Below it, no word is
dropped and no burst is lost to a ring wrap. A marker skew between lanes must
stay within the 15 words that a held buffer takes after its marker, which is
95 us at the air rate.

1.2 Bursts
----------

A ground station receives M downlink bursts and V/D bursts. Each starts with a
16-symbol synchronization sequence. The symbols after the sync are counted
from 0.

.. list-table:: Burst classes
   :header-rows: 1
   :widths: 12 22 18 48

   * - Class
     - Burst
     - Sync
     - After the sync
   * - 0
     - M downlink
     - S1
     - 16 symbols: two Golay (24,12) codewords
   * - 1
     - M net entry request
     - S1*
     - 16 symbols: two Golay (24,12) codewords
   * - 2
     - M poll response
     - S2*
     - 16 symbols: two Golay (24,12) codewords
   * - 3
     - Voice or data (V/D)
     - S2
     - 8 symbols (one Golay codeword header), then 192 symbols (one RS(72,62)
       codeword)

The sync sequences, as D8PSK triplets in order of transmission, are these.

.. list-table:: Synchronization sequences
   :header-rows: 1
   :widths: 10 90

   * - Name
     - Triplets
   * - S1
     - 000 111 001 001 010 110 000 011 100 110 011 111 010 101 100 101
   * - S1*
     - 000 001 111 111 100 000 110 101 010 000 101 001 100 011 010 011
   * - S2
     - 000 111 011 010 000 100 001 010 100 101 011 110 001 110 101 111
   * - S2*
     - each phase change of S2 plus 180 degrees (first triplet 000)

S1, S1* and S2 are those of the Mode 3 standard. S2* stands for the M uplink
sequence that a poll response carries. It is the one assumption of this
specification that must be confirmed against the standard's text. Each of the
15 phase changes after the first triplet of S1* and S2* lies 180 degrees from
that of S1 and S2, so the sign of each correlation separates the four classes.

1.3 Symbol mapping
------------------

A triplet XYZ (X sent first) is a Gray code for the phase change from the
previous symbol, as in Table 5 of the reference (Design and Development of VDL
Mode-2 D8PSK Modem, section 2.3).

.. list-table:: Phase change of each triplet
   :header-rows: 1
   :widths: 25 25 25 25

   * - XYZ
     - Phase change
     - XYZ
     - Phase change
   * - 000
     - 0
     - 110
     - 4 pi/4
   * - 001
     - 1 pi/4
     - 111
     - 5 pi/4
   * - 011
     - 2 pi/4
     - 101
     - 6 pi/4
   * - 010
     - 3 pi/4
     - 100
     - 7 pi/4

1.4 Scrambler
-------------

Every bit after the sync is scrambled with the Mode 2 scrambler, which is
restarted at the first bit after each burst's sync. The scrambler is a
15-stage register r1 to r15 loaded with 1101 0010 1011 001 (r1 first). For
each bit the sequence bit is r14 XOR r15, the register shifts one place
towards r15, and the sequence bit enters r1. The sent bit is the data bit XOR
the sequence bit. The reference names the scrambler but does not reproduce its
polynomial (section 2.3), so the polynomial x^15 + x^14 + 1 and this seed are
those of the Mode 2 standard and are to be confirmed with the standard's
text, like S2*.

1.5 Golay (24,12)
-----------------

Headers use the extended Golay code. A codeword, sent most significant bit
first, is ``{info[11:0], parity[10:0], p}``. The 11 parity bits are the
remainder of info(x) x^11 divided by g(x) = x^11 + x^10 + x^6 + x^5 + x^4 +
x^2 + 1, and p makes the number of ones in the 24 bits even. The decoder
corrects up to three bit errors and flags any codeword that it cannot correct.
Its information bits are then passed on as received.

An M burst's 48 bits after the sync are two codewords, the first 24 bits
received being the first codeword. A V/D burst's first 24 bits are its header
codeword.

1.6 Reed-Solomon (72,62)
------------------------

The payload of a V/D burst is one RS(72,62) codeword over GF(2^8), a
shortened RS(255,245) code. The field is built on p(x) = x^8 + x^7 + x^2 + x +
1 with alpha = 0x02 as primitive element, as for the Mode 2 code (Design and
Development of VDL Mode-2 D8PSK Modem, section 2.3, equation 4). The generator
is g(x) = (x - alpha^120)(x - alpha^121) ... (x - alpha^129). Its ten roots
continue the run that starts at alpha^120 in the Mode 2 generator (equation
5). The codeword's 576 bits follow the header, octets sent most significant
bit first. The first octet received is the coefficient of x^71. The 62 data
octets come first, then the 10 parity octets.

The decoder corrects e errors and f erasures whenever 2e + f <= 10. It erases
the least confident octets (section 3.8).

2. Data flow
============

Data flows west to east. Each lane's words are captured and buffered in the
lane's own clock domain. Everything after the elastic buffers runs on
``core_clk``. The register file runs on ``ctrl_clk``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 20 12 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Lane receiver (x4)
     - ``brx_lane_rx``
     - lane N, core
     - Capture registers, 16-entry elastic buffer, Gray pointers
   * - Lane aligner
     - ``brx_lane_align``
     - core
     - Holds lanes past their markers until all have arrived, drains round
       robin
   * - Sample writer
     - ``brx_sample_writer``
     - core
     - Pairs I and Q per channel, applies the gain, writes the rings
   * - Ring port (x8)
     - ``brx_ring``
     - core
     - SRAM wrapper, arbitration, read-data capture at the macro
   * - Sync correlator
     - ``brx_sync_corr``
     - core
     - Differential detection, tap history, S1 and S2 correlation, power,
       threshold, peak
   * - Burst demodulator
     - ``brx_burst_demod``
     - core
     - Burst queue, interpolator, CORDIC, timing loop, frequency correction,
       decisions
   * - Golay decoder
     - ``brx_golay_dec``
     - core
     - Extended Golay (24,12), up to three errors
   * - Reed-Solomon decoder
     - ``brx_rs_dec``
     - core
     - RS(72,62), errors and erasures
   * - Frame assembler
     - ``brx_frame_asm``
     - core
     - Descrambling, bit packing, erasure selection, record words
   * - Output queue
     - ``brx_out_queue``
     - core
     - 256x32 queue and AXI4-Stream master
   * - Register file
     - ``brx_regs``, ``brx_ctrl_xing``
     - ctrl, core
     - AXI4-Lite slave, configuration, counters, interrupt, 2:1 crossing
   * - Primitives
     - ``brx_clock_gate``, ``brx_clock_mux``, ``brx_sync``,
       ``brx_reset_sync``, ``brx_ring_sram``, ``brx_queue_sram``
     - any
     - Wrappers around kit cells and macros

The planned size is about 61,000 synthesized logic cells, corrected from a
first estimate of about 32,000 placed cells. The first synthesis of the
complete RTL at ``CORR_TAPS`` = 4 gave 60,970 logic cells without buffers and
ties (run record R02, ``make synth``). The tap history and its read muxes,
the demodulator and the decoders make up most of the difference. The limits'
cell ceiling of 122,000 is twice the planned size.

3. Units
========

3.1 Lane receiver
-----------------

The lane receiver registers the lane's pins on the rising edge of the lane
clock. It writes a buffer entry for every clock on which valid or the marker
is set, so a marker without a word is kept as a marker-only entry. An entry
holds ``{gap, marker, valid, tag, data[11:0]}``.

The buffer has 16 entries in registers, written in the lane domain and read in
the core domain. Its 5-bit write and read pointers cross in Gray code through
two-stage synchronizers. The core side presents the head entry with
``rd_valid`` and removes it on ``rd_pop``.

When a word finds the buffer full, it is dropped. The lane then discards every
entry up to its next marker, and writes that marker with the gap flag set.
After a reset or when the lane is enabled, the lane likewise writes nothing
before its first marker, so the first entry after any break is a marker.

Both sides' pointer logic is reset by ``core_rst_n`` or by ``lane_rstN_n``. The
lane side takes both through a reset synchronizer on the lane clock, so a
core reset pulse shorter than a lane period still flushes the lane side. The
core side is reset asynchronously only by its own ``core_rst_n``. The lane
reset reaches it through a synchronizer and acts as a synchronous clear at a
core clock edge, which closes the read port, so no running core register sees
an asynchronous change. Each side keeps its port closed until a synchronized
level shows that the other side is out of reset, so no pointer is compared
with one from before a reset. ``lane_open`` tells the core that the lane is
enabled and both sides are open. The lane side opens its port once
``lane_open`` has passed its own two-stage synchronizer, so a marker that
reaches the pins in the two or three lane periods after ``lane_open`` rises is
discarded, and the lane writes nothing before its next marker.

The pins are registered on the next lane edge. The entry is written, and the
Gray write pointer updated, on the edge after that. In the core the pointer
passes two synchronizer stages, and the head entry is loaded into a register
on the following edge. The read side thus holds 16 entries and the head
register. A disabled or closed lane is drained and discarded inside the
receiver and presents no entries. ``lane_open`` is a core register (lane
enabled, lane side seen out of reset, core port open), and it is the one level
that the lane side synchronizes, so it carries both the enable and the reset
handshake. ``rd_valid`` is also gated directly by the synchronized lane
status, one stage ahead of the head register, so a write pointer torn by a
lane reset is never read. Any entry that finds the buffer full is dropped, and
the first marker that then finds room carries the gap flag, so each lost
stretch is counted once.

From the latest lane's marker at the pins to the aligned slot marker
(``slot_marker``) at the aligner, the path takes at most three lane periods
and six core cycles (214.5 ns). The marker entry of that lane leaves the
aligner within the same bound.

3.2 Lane aligner
----------------

The aligner drains the four buffers in the core domain, one entry in each
cycle, round robin over the lanes that may be drained. An alignment window
opens when a marker reaches the head of a lane buffer and no window is open,
unless the marker is late. While the window is open, a lane whose head entry
is its marker is held. When every enabled and open lane has presented its
marker, the aligner emits one aligned slot marker and releases all lanes. The
window closes after 50 us (5,750 core cycles) even if a lane is missing. The
aligned marker is then emitted, and each missing lane is flagged and counted.

Only lanes that take part in alignment are waited for or counted missing.
The first window after a core reset waits for the lanes that the core reset
reopened, which are the enabled lanes that open within 128 core cycles
(1.11 us) after the reset ends and stay open. A lane with a running clock
opens at most three lane periods and five core cycles (206 ns) after the
reset. Any other lane that opens, after its lane reset or when it is
enabled, takes part from the marker with which it rejoins, before the first
window as after it. That marker joins the open window, opens one, or
is passed on as the next paragraph describes. A lane that closes or is
disabled stops taking part at once, and a marker that it held is flushed with
its buffer. Until it rejoins, the lane is neither waited for nor counted
missing, because its marker may have been discarded by the lane side (section
3.1) or flushed by the reset.

A marker is late when its lane was counted missing by the last window, no
window is open, and the marker reaches the head of the buffer within 2 ms
(230,000 core cycles) after that window opened. A late marker is passed on
without holding, flagged and counted. It also ends its lane's missing state,
and the lane's next marker then opens or joins a window. A rejoining marker
that reaches the head with no window open, within 50 us after the last window
opened, comes from a lane that lags the others by less than the window length
and belongs to that window's slot. It is passed on without holding and is
neither flagged nor counted. Any other marker opens a window. Lanes that are
disabled or not open are neither waited for nor counted missing.
``slot_marker`` is a registered one-cycle pulse in the cycle after the
release decision, and ``ev_missing`` pulses in the same cycle. Released
markers drain round robin from the next cycle. The late interval is far
shorter than a 30 ms slot, so a lane whose marker was lost rejoins at the next
slot.

Entries leave on a valid and ready stream with the lane number. Marker entries
leave too, so the writer sees every lane's slot start.

3.3 Sample writer
-----------------

The writer pairs I and Q for each channel (channel = 2 x lane + tag). The first
word of a channel at or after a marker is I. A marker with the gap flag
restarts the channel's pairing at that marker, and the words after it are
kept. A lane that is closed or disabled, or a disabled channel, restarts the
channel's pairing at the lane's next marker, and the channel's words are
discarded until then.

Each channel has an 8-bit gain with five fraction bits, latched from the
working configuration at the channel's marker, so it is constant during a
burst. The normalized component is ``sat12((x * gain) >>> 5)``, rounded
towards minus infinity and saturated to 12 bits.

Each channel has a 16-bit sample index n. Its ring holds 1,024 samples as 512
words of two samples. Sample n goes to word n[9:1], in bits [23:0] when n[0]
is 0 and bits [47:24] when it is 1, with the macro's bit mask. A sample is
written as soon as its Q word arrives, so no sample waits for its partner. In
the same cycle the writer offers the sample to the correlator, and it stalls
the aligner while the correlator is not ready. A ring word holds I in bits
[11:0] and Q in bits [23:12] of each half. The sample index runs on across
restarts and is cleared only by a core reset. ``write_index`` moves on in the
cycle of the write, and a read of that ring in the same cycle is refused, so a
read granted once the index has passed n returns sample n. An I word left
without its Q at a marker is dropped.

At each marker of a channel the writer records the channel's sample index
(the slot reference) and the slot count, which counts aligned markers modulo
256. The writer raises ``chan_restart`` when a channel's stream restarts, and
``chan_cancel`` when a pending burst of the channel must be cancelled: its
lane is closed or disabled, the channel is disabled, or a gap marker arrives.

3.4 Ring port
-------------

Each ring is one RM_IHPSG13_1P_512x64_c2_bm_bist macro used 48 bits wide, with
the upper 16 bits masked and unread. The port serves one request in each
cycle: a sample write first, then a correlator read, then a demodulator read.
A read is granted in the cycle of its request or refused, and a refused
request is presented again. Requests are refused in reset and in the first
cycle after it. The macro's inputs are registered, and its read
data is captured in a register at the macro in the following cycle, so read
data arrives two cycles after the grant with nothing else done in the macro's
read cycle. ``A_DLY`` is tied high, and the BIST inputs are tied off.

3.5 Sync correlator
-------------------

For every new sample x(n) = (I, Q) of a channel the correlator reads x(n-4)
and x(n-64) from the ring and forms d(n) = x(n) conj(x(n-4)).

*Quantization.* d has 25-bit components dI and dQ. With m the larger of |dI|
and |dQ| and b the position of its leading one, the exponent is e = min(7,
max(0, b - 14)). Each component is shifted right by 12 + e, rounded towards
zero, and saturated to 4 bits (-8 to 7). Rounding towards minus infinity would
turn every small negative product into -1, so that noise alone builds a
correlation. The entry (mI, mQ, e) takes 11
bits. The exponent keeps |C| and P on one scale over 27 dB of input level, so
a burst 12 dB weaker than a strong one on the same channel is still
detected.

*History.* Each channel keeps the entries of its last 16 symbols for each of
the four sample phases n mod 4. h(0) is never used and h(15) is the new
entry, so 14 entries for each phase are held in registers (4,928 bits). The
new entry is pushed into the history of its phase.

*Correlation.* For the phase of n, h(j) is the entry of d(n - 4 (15 - j)) for
j = 0 to 15, so h(15) is d(n). With D(j) the phase change of sync symbol j in
units of pi/4,

    C = sum over j = 1 to 15 of (mI + i mQ)(j) 2^e(j) exp(-i pi D(j) / 4).

Rotation by an even multiple of pi/4 is a swap and negation. Terms with an odd
D(j) are first rotated by the even part, summed apart, and multiplied by
181/256 at the end. The same taps give C1 for S1 and C2 for S2.
``CORR_TAPS`` taps are summed in each cycle, so each correlation takes 16 /
``CORR_TAPS`` cycles. The magnitude is |C| = max(|CI|, |CQ|) + 3/8 min(|CI|,
|CQ|).

*Power.* P(n) is the sum of I^2 + Q^2 over the last 64 samples (30 bits). After
a channel's restart P starts at zero and subtracts |x(n-64)|^2 from the 65th
sample on. The 64th sample after the restart is the first that may declare.
Stale ring contents never enter a decision. A restart also clears the
channel's peak search and blanking, and its samples still in flight are
discarded.

The odd sum is scaled as floor((X + Y) 181 / 256) for I and floor((Y - X)
181 / 256) for Q, and the magnitude is max + floor(3 min / 8).

*Detection.* A channel crosses the threshold when |C| > floor(G P / 2^20) for the
larger of its two correlations, with G the 8-bit ``THRESH`` value. An ideal
sync gives |C| 2^12 = 15 A^2 against P = 64 A^2, so the default G = 48
declares at 80% of the ideal peak. G = 32 lets noise of 30 LSB cross about
once in 6,000 samples, against once in a million at 48 (model, 10^6 noise
samples). The peak is the largest magnitude over the crossing sample and the
channel's next 80 samples. A burst's first taps alone can cross up to 70
samples before its true peak, so a shorter search would declare it at the
wrong sample. At the 80th the burst is declared with the peak's sample index, its correlation value (CI,
CQ scaled to 16 bits) and its class. Among equal magnitudes the earliest
sample is the peak, and C1 counts as the larger when |C1| >= |C2|. The class
is S1 when C1 is the larger and Re(C1) >= 0,
S1* when Re(C1) < 0, S2 (V/D) when C2 is the larger and Re(C2) >= 0, S2*
when Re(C2) < 0. This holds while the phase step from frequency offset
stays within 90 degrees per symbol; at 700 Hz it is 24 degrees.

After a declaration the channel is blanked until the burst's last data symbol
has left the tap history. The last data symbol is sample n_p + 4N, which
leaves the power sum and the taps at n_p + 4N + 64, so that is the first
sample that may cross: n_p + 128 after an M burst and n_p + 864 after a V/D
burst. A shorter blank lets the burst's own data cross the threshold and hide
the next burst.

3.6 Burst demodulator
---------------------

*Burst queue.* A declared burst waits in its channel's pending entry with its
class, peak index n_p, correlation value, position (n_p minus the slot
reference) and slot count. It is moved to the ready queue when its channel's
write index has passed n_p + 4N + 6, N being 16 or 200 symbols, so a burst is
queued only once its last sample is in the ring. The ready queue is served in
order of arrival. A ``chan_cancel`` removes the channel's pending entry, so a
stopped lane never blocks other channels.

*Frequency.* The CORDIC turns the correlation value into its phase theta_c,
the phase step per symbol (for S1* and S2* the phase of -C). Phases have 12
bits, 4,096 units per turn. An M burst starts from theta_c. A V/D burst starts
from its own theta_c. When the same channel's M burst of the same slot (the
latest, when there are several) left an estimate theta_m and
|theta_c - theta_m| <= ``AFC_CFG``, the start is the mean
theta_m + ((theta_c - theta_m) >> 1), with the difference wrapped to 12 bits,
and the record's flag is set. A management burst from another aircraft in the
same slot therefore cannot pull the V/D burst away from its own sync.

*Timing.* The strobe tau counts quarter samples (1/16 symbol). The sync's last
symbol lies at tau_ref = 4 n_p. Data symbol k lies at tau_k = tau_ref + 16 (k
+ 1) + a, where the adjustment a starts at 0 and stays within +/-8. The
interpolator forms y(tau) = x(i) + u (x(i+1) - x(i)) / 4, with i = tau >> 2
and u = tau & 3, from the stored samples. The CORDIC takes
4 y(tau) = 4 x(i) + u (x(i+1) - x(i)), formed without rounding as 14-bit
components, for the reference, symbol, early and late points. For each symbol
it gives the phase and magnitude of y(tau_k) and the magnitudes of
y(tau_k - 2) (early) and y(tau_k + 2) (late). Its magnitude output has 12
bits, in units of 8 input LSBs, and carries the CORDIC gain of 1.647. Over
every 8 symbols (the integrate-and-dump period) the early magnitudes are
summed into E and the late ones into L. The adjustment a then moves one step
later when L > E + floor(E / 8), and one step earlier when
E > L + floor(L / 8).

*Decisions.* The reference phase is that of y(tau_ref). For each symbol the
phase change is Delta = phi_k - phi_(k-1) - theta, the decision m is Delta /
512 rounded to the nearest integer modulo 8, and the error is e = Delta - 512
m (-256 to 255). The triplet is the Gray code of m (section 1.3), and the
confidence is 15 - (|e| >> 4), held at 0 when |e| is 256. The errors are
summed over each 8 symbols, and theta grows by the sum shifted right by 4
(towards minus infinity), so the residual offset measured over the
data is subtracted again (Design and Development of VDL Mode-2 D8PSK Modem,
section 3.7). The final theta of an M burst is kept for its channel and slot.

*Rate.* The demodulator takes one symbol every four cycles, one burst at a
time. Eight V/D bursts that end together take 6,400 cycles of symbols, which
leaves 1,800 of the 8,200 cycles for the input path, ring reads, pipeline fill
and each burst's start, and starts overlap the previous burst's drain. A V/D
burst with its sync spans 864 samples, so the ring keeps 160 samples in hand.

Each burst leaves as a header beat (``dm_first``) with channel, class,
position, slot count, starting frequency and the M estimate flag, followed by
one beat for each symbol with its triplet and confidence, the last with
``dm_last``. Beats are at least four cycles apart.

*Details.* The following rules complete the description above.

- A detection on a channel whose pending entry is still occupied, or that
  meets a ``chan_cancel`` of its channel, is refused and counted as a
  cancelled burst. ``chan_cancel`` removes only a pending entry. A burst in
  the ready queue or in demodulation runs to its end. A cancel also clears the
  channel's stored M estimate.
- Entries that become ready in the same cycle leave the queue lowest channel
  first.
- The correlation value enters the CORDIC as 14-bit components, shifted right
  by 2 when either does not fit. The CORDIC has ten stages with the angles
  2048, 1209, 639, 324, 163, 81, 41, 20, 10 and 5 in units of 1/16,384 turn.
  A vector in the left half plane is first turned by a half turn.
- A strobe step decided over symbols 8g to 8g + 7 takes effect from symbol
  8g + 16, which leaves time for the pipeline. An M burst's 16 symbols
  therefore never move the strobe.
- Each data symbol takes two ring reads.

3.7 Throughput
--------------

A burst's last sample is n_p + 4N + 6, the last that the demodulator may read
with the interpolator and the largest strobe adjustment. It lies within the
burst's ramp-down. The demodulator's clear time is measured by the bench's
workload run as ``FIGURE clear_cycles``: the core cycles from the lane-pin
word that completes the last sample of the last of eight V/D bursts that end
together until ``m_axis_tlast`` of the last of their records. It includes the decoders and the queue, so it is
longer than the demodulator's own time, and it must be at most 8,200.

3.8 Frame assembler and decoders
--------------------------------

The frame assembler turns triplets into bits (X first) and descrambles them.
An M burst's 48 bits go to the Golay decoder as two codewords. A V/D burst's
first 24 bits go to the Golay decoder, and the following 72 octets to the
Reed-Solomon decoder. The confidence of an octet is the lowest confidence of
the symbols that carry any of its bits. Among the octets whose confidence lies
below the ``RS_CFG`` threshold, the decoder erases the least confident, at
most ``RS_CFG`` [3:0] of them, the earlier octet first among equals.

The record's Golay count adds the bits corrected in the codewords that
decode. Its Reed-Solomon count is the number of errors found plus every
erasure used, and is 0 when the codeword fails. The erasure count is the
number used, also when the codeword fails.

The Golay decoder corrects up to three errors in a codeword. The Reed-Solomon
decoder computes the syndromes as the octets arrive, then runs the
Berlekamp-Massey algorithm with the erasures, a Chien search and Forney's
algorithm. A codeword whose error locator does not match its roots is flagged
and passed on as received. The decoders finish a codeword well within the 800
cycles in which the demodulator delivers the next V/D burst's symbols.

A ``dm_first`` beat opens a burst, restarts the descrambler and samples
``RS_CFG``. The burst closes after its 16 or 200 symbols. Codeword bit 23 is
received first, and info[k] is the coefficient of x^k. Octet i holds burst
bits 24 + 8i to 31 + 8i after the sync, the first of them in its bit 7. An
octet is an erasure candidate when its confidence lies below ``RS_CFG``
[11:8]. A limit above 10 acts as 10, and a limit or threshold of 0 erases
nothing. Parity octets can be erased too.

The Reed-Solomon decoder fails a codeword when the number of locator roots
among the 72 positions differs from the locator's length L, when the
locator's degree exceeds L, or when 2L - f > 10. Its result is ready at most
115 cycles after the last octet. Beyond the code's bound some patterns are
miscorrected rather than flagged. A model run over random patterns gave
about 4% at six erasures and under 1% at five or fewer (an estimate), so the
default limit of four erasures keeps detection.

The assembler writes each record to the output queue whole. A record starts
only once the queue has taken the previous record's last word. It is dropped
whole if the queue's free count is then below its length. An M record is
written within about 25 cycles of its last symbol unless a V/D record ahead of
it is still decoding. A V/D record is written from about 118 cycles after its
last symbol. Records wait in a 23-word buffer, so records leave in burst
order without stalling the demodulator.

3.9 Output queue
----------------

The queue is one RM_IHPSG13_2P_256x32_c2_bm_bist macro, written by the
assembler on port A and read on port B for the stream master, both on
``core_clk``. The master derives ``tlast`` from the class field of each
record's first word. The free count covers the macro and a 4-word output
buffer, 256 words in all. A word written into an empty queue appears on the
stream four cycles later. Its outputs come straight from registers, and
``m_axis_tready`` goes into a skid register.

3.10 Register file and control crossing
---------------------------------------

The register file is an AXI4-Lite slave on ``ctrl_clk``. Its inputs and
outputs are registered in the north band next to the pins, because the
budgets leave about 6 ns inside the block.

``ctrl_clk`` is ``core_clk`` divided by two with aligned edges, so the two are
timed as synchronous clocks both ways. A toggle register in the control domain
tells the core which of its edges coincides with a control edge. The core
keeps its own working copy of the configuration, loaded at that edge by the
``COMMIT`` strobe and, after a core reset, once by itself. Core events are held
for two core cycles, so the control domain sees each exactly once. The
registers on both sides of the boundary assert and release their resets on
their own clock's edges, so a reset of one side never changes a register that
the other side is sampling. Every register of ``brx_ctrl_xing``, and the
configuration and ``COMMIT`` registers of ``brx_regs``, use a synchronous
reset. The core sums each event over a control cycle into hold registers,
which load on the core edges that coincide with a control edge, so counters
and status count every event, however close together, one control cycle
later.

The AXI4-Lite inputs are registered. A write starts at the first ``ctrl_clk``
edge that samples ``awvalid`` and ``wvalid`` both high while no write response
is pending. ``awready`` and ``wready`` are high for one cycle from the next
edge, and the handshake completes and ``bvalid`` rises on the edge after
that. ``bready`` and ``rready`` reach the response registers through one gate,
which keeps the response registered without a duplicate beat. ``COMMIT`` and
``COUNT_CLEAR`` take effect with ``wstrb[0]`` set. The missing bits of
``LANE_STATUS`` take the missing lanes at each window's end. A late bit is
set by its lane's late marker and cleared at the next window end where the
lane was not missing. Values 11 to 15 written to ``RS_CFG`` [3:0] read back as
written and act as 10. A control reset therefore leaves the core running
on its last configuration, and a core reset never changes a control register
between control edges.

4. Clocks, resets and test
==========================

The clocks are listed below with their targets. Skew for core and control is
measured over the registers of both clocks together, because the 2:1 crossing
sees their difference.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Insertion (slow corner)
     - Skew
   * - ``core_clk``
     - 8.695 ns
     - 0.26085 / 0.05 ns
     - at most 2.7 ns
     - 0.6 ns with ``ctrl_clk``
   * - ``ctrl_clk``
     - 17.39 ns
     - 0.5217 / 0.05 ns
     - at most 2.7 ns
     - 0.6 ns with ``core_clk``
   * - ``lane_clk0`` to ``lane_clk3``
     - 54.107 ns
     - 1.62321 / 0.05 ns
     - at most 3.5 ns
     - 0.5 ns within the lane
   * - ``core_clk`` in scan shift
     - 40.0 ns
     - 1.2 / 0.05 ns
     - as built
     - as built

The following table lists the clock-domain crossings.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 50 50

   * - Crossing
     - Scheme
   * - Lane write pointer to core, core read pointer to lane (5-bit Gray)
     - Two-stage synchronizer
   * - Buffer entries to the core read port
     - Qualified by the synchronized write pointer
   * - Each reset pin to each domain that it resets
     - Reset synchronizer, asynchronous assertion
   * - Lane reset to the core side of its buffer
     - Two-stage synchronizer, synchronous clear
   * - Lane enables and open status between core and lanes
     - Two-stage synchronizer, levels only
   * - Control and core
     - Synchronous, timed both ways

Every crossing between asynchronous clocks is bounded by ``set_max_delay 4.0
-ignore_clock_latency`` with ``set_false_path -hold``. The Gray buses are also
held to 1.0 ns of bit-to-bit skew at both corners by the project's own report.

In scan shift ``test_mode`` is 1, and a ``brx_clock_mux`` at each lane root and
at the control root selects ``core_clk``, so every register shifts at 25 MHz
from the ``core_clk`` pin. The reset synchronizers pass their reset pins
through in that mode. Every register is a scan flop. There are 16 chains: one
for each lane, one for control and eleven for the core, so no chain crosses a
clock domain and no lockup latch is needed. No chain ends on a synchronizer's
first stage. Clock gates are ``sg13g2_slgcp_1`` behind ``brx_clock_gate``, with
the scan enable opening them. The chains are stitched by location after
global placement. At the clock tree stage, once the trees exist and before
the timing repair, each chain keeps its registers and both its ends (so
that no chain comes to end on a synchronizer's first stage), and the
registers of each clock leaf are brought together, leaves in the order in
which the chain first reaches them, so that a shift path crosses the tree's
skew only where the chain changes leaf. The direction of a change between
leaves is not chosen by arrival, and the shift-mode hold repair holds the
changes that need it. The scan enable and the core reset, the two nets of
over 512 loads, are distributed by buffer trees built by location: groups
of at most eight loads, each with a buffer at its centre, grouped again
level by level.

Each domain's reset affects only that domain, and no port accepts a transfer
while the logic behind it is in reset. The elastic buffers are the exception
by design: a reset of either side flushes the whole buffer (section 3.1). The
outcome of each reset alone is given in :doc:`interface`, section 5.

4.1 Clock gating
----------------

Every register bank that loads under a shared enable sits behind a
``brx_clock_gate``, whose enable is the bank's load condition and whose test
input is ``scan_en``. Registers that load on every cycle, synchronizers,
the Gray pointers and the lane capture registers stay on the plain clock.
The gated groups are listed in the following table.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Groups
     - Enable
   * - Lane receiver
     - Buffer entries (one gate an entry), core-side head entry
     - Entry write, head load
   * - Sample writer
     - Word buffer slots, held gains, sample and advance stages, channel
       index and held I word, slot references
     - Slot write, marker per lane, taken word, taken word per channel
   * - Ring port
     - Read-data capture
     - Read issued in the cycle before
   * - Sync correlator
     - Tap history (one gate a channel), read queue slots, launch and
       product stages, power sums per channel, correlation, threshold,
       taps and accumulators, peak per channel, detection
     - History push, slot accepted or returned, stage valid, channel
       selected
   * - Burst demodulator
     - Burst queue entries per channel, ready queue, current burst, fetch
       descriptor and sample words, early and late sums, estimates per
       channel, start, phase and header
     - Entry accepted, burst taken, symbol generated, read returned, stage
       valid
   * - Frame assembler and decoders
     - Header, symbol and octet stages, record buffer entries, syndromes,
       erasure list, correction stack, locator, Forney and Golay state
     - Beat valid, octet done, entry write, decoder step
   * - Output queue, aligner
     - Address registers, output slots, aligner age and output
     - Write, read, slot load or pop, grant
   * - Register file
     - Configuration registers, read data (``ctrl_clk``), working copy
       (``core_clk``)
     - Register write, read, commit phase

A gate whose registers have a reset value stays open while its domain is in
reset, so that the reset also reaches them at clock edges. Across the block
12,067 of the 14,325 flops (84.2%) are behind 257 gates (``make synth``,
counted at each register's clock pin).

The kit's only integrated clock gate, ``sg13g2_slgcp_1``, is a size-1 cell.
Its output stage is that of a ``sg13g2_buf_1``: at the slow corner, with
0.1 ns of input slew, both give 0.17 ns of slew at 25 fF and 0.30 ns at
45 fF, against the 150 ps limit at register clock pins at the typical
corner. Release 1.0 therefore let each gate drive at most 25 fF of
register clock pins and wire, and since eight clock pins alone take
23.5 fF, a leaf held about three registers and the 257 gates were cloned to
4,200 leaf gates.

From release 1.1 every core and control register sits two cells below the
upper tree:

- A leaf buffer, a ``sg13g2_buf_2``, drives a cluster of at most eight
  registers (the kit's fanout limit) within 40 fF of pins and wire by the
  placement estimate. At 40 fF it gives 0.092 ns of slew at the typical
  corner, which leaves room for the routed leaf nets, which come out longer
  than their estimate (at 30 fF on a size-1 driver, layout R6 had 40
  register clock pins up to 163 ps).
- Above the leaf buffers, a clock gate drives at most eight of its own leaf
  buffers (2.45 fF each) within 20 fF by the placement estimate: 0.24 ns of
  delay and 0.14 ns of slew at the slow corner (0.1 ns input slew). A gate
  whose leaf buffers need more such groups is cloned, one clone per group,
  placed at the group's centre; the clones share the original's enable,
  test input and clock.
- Ungated registers get leaf buffers of the same load, and above them
  branch buffers, ``sg13g2_buf_1``, the gate's output stage, with the same
  group limits. A gated and an ungated register thus see the same number
  and kind of stages below the tree.

The gate load was 45 fF in runs R12 to R14. The gate's delay grows by
4.6 ps a femtofarad at the slow corner, twice a ``sg13g2_buf_2``'s, and the
routed gate nets of R14 came out up to about 70 fF: its gate stage took
0.15 to 0.50 ns and the leaf stage below it 0.13 to 0.37 ns (the leaf
buffer's delay grows with the gate's output slew), which spread the
routed core and control registers over 1.99 to 2.74 ns (the core alone
over 2.05 to 2.74 ns), a skew of 0.75 ns against 0.6 ns (section 4.2).
Eight leaf buffers alone take 19.6 fF, so within 20 fF a gate drives in
practice two or three leaf buffers a short way apart; the fanout limit of
eight no longer binds. This takes 1,485 gate clones instead of 766 (run R15,
at the clock tree stage), about 22,000 um2 more, and about 110 more tree
buffers for the added sinks.

The leaf clusters are cut by recursive bisection of each gate's registers
along the longer side of their spread, and the groups by the same cut of
its leaf buffers. The flow builds this structure after placement (stage
``gates``) and reports the cells and the largest estimated loads in
``gates.txt``. Each lane has one gate for each of its 16 buffer entries,
and each gate drives its entry's registers through a short tree from the
tree builder, cloned only above 32 registers, as in release 1.0.

4.2 Clock tree
--------------

Core and control form one balanced tree. A trunk of ``sg13g2_buf_16``
cells runs from the ``core_clk`` pin on the north edge down the spine to the
centre of the core registers' spread, one cell every 500 um. Below its end
the tree builder spreads to the gates, their clones and the branch buffers
of section 4.1, so that every core register sees a gate or branch buffer
and a leaf buffer below the tree builder's levels (five or six buffers
deep from the trunk's end in R17's tree stage log).
A gate's registers lie interleaved with other banks, so a leaf cluster
holds about 4.6 registers before its bounding box reaches 40 fF, and a gate
drives about 1.8 leaf buffers before its group reaches 20 fF: run R15
counted 1,742 gates and clones, 64 of them on the lane clocks, and 268
branch buffers, about 1,950 core and control sinks (release 1.0: 4,871
gates and leaf buffers; R12 to R14, with 45 fF, about 1,170). The SRAM clock pins hang on
upper-tree nets, within the kit's fanout limit of eight, so that they are
clocked before the registers that capture their read data; the ring read
leaves about 1.2 ns of margin, and sign-off times every SRAM pin at both
corners. The trunk and upper tree are routed on Metal4 and Metal5 (about
0.66 ohm/um), and only the gate, branch and leaf nets use the lower layers.
``ctrl_clk`` enters next to ``core_clk`` and its tree is built the same way
behind its mux. It is short, so a few delay cells in front of the mux's
functional input bring its registers to the core registers' mean arrival.
In shift mode each lane mux's test input takes the core tree at the arrival
that puts the lane registers' mean at the core registers' mean; where no
upper-tree net within 600 um arrives by then, the input gets a chain of
trunk buffers of its own from the nearest trunk cell.

Each level of the tree is sized for its load at the slow corner, from the
kit's Liberty (0.1 ns input slew) and clock wire at about 0.14 fF/um:

.. list-table:: Clock tree levels, slow corner
   :header-rows: 1
   :widths: 22 30 18 30

   * - Level
     - Load
     - Cell
     - Delay and slew
   * - Trunk
     - 500 um of Metal4 and Metal5 and the next cell, about 90 fF
     - ``sg13g2_buf_16``
     - 0.16 ns, 0.06 ns
   * - Upper tree
     - two to eight buffers over up to 600 um, 150 to 300 fF
     - ``sg13g2_buf_16``
     - 0.18 to 0.22 ns, at most 0.14 ns
   * - Sink cluster
     - up to eight gate or branch clock pins (4.6 or 2.1 fF) within 100 um,
       50 to 80 fF
     - ``sg13g2_buf_8``
     - 0.16 to 0.18 ns, at most 0.08 ns
   * - Gate or branch
     - up to eight leaf buffers (2.45 fF) and wire, at most 20 fF
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_1``
     - at most 0.24 ns, 0.14 ns
   * - Leaf
     - up to eight register clock pins and wire, at most 40 fF
     - ``sg13g2_buf_2``
     - at most 0.28 ns, 0.15 ns with the gate's 0.14 ns of input slew
       (typical corner 0.10 ns)

The trunk stays at the largest size, since its cells drive the whole tree
and their delay adds to every register. A ``sg13g2_buf_8`` tree over
``sg13g2_buf_4`` sink clusters, tried on one placement, put the latest core
register 0.29 ns later with the same skew.

The tree's budget at the slow corner follows, with the figures that run
R12 measured at the clock tree stage (placement parasitics, after the leaf
balance) beside the plan. The core registers span about 2,200 x 1,400 um,
so the farthest sink lies about 1,800 um from the trunk's end. The upper
tree counts from the trunk's end to the gate or branch clock pin, the
sink-cluster level included.

.. list-table:: Core clock budget, slow corner
   :header-rows: 1
   :widths: 30 18 18 34

   * - Part
     - Planned
     - R12
     - Basis
   * - Trunk, pin to centre
     - 0.40 ns
     - 0.39 ns
     - ``sg13g2_buf_16`` every 500 um, about 1,000 um on Metal4 and Metal5
   * - Upper tree
     - 1.10 to 1.55 ns
     - 1.12 to 1.53 ns
     - four to five levels of 0.18 to 0.22 ns and the sink cluster, with
       the wire of up to 1,800 um
   * - Gate or branch
     - 0.15 to 0.24 ns
     - 0.21 to 0.30 ns
     - ``sg13g2_slgcp_1`` or ``sg13g2_buf_1`` with up to 20 fF (R12:
       45 fF)
   * - Leaf
     - 0.20 to 0.28 ns
     - 0.22 to 0.30 ns
     - ``sg13g2_buf_2`` with up to 40 fF
   * - Insertion
     - at most 2.47 ns
     - 1.99 to 2.51 ns
     - limit 2.7 ns with sign-off's 5% late derate, so at most 2.57 ns
       before it
   * - Skew
     - 0.50 ns
     - 0.53 ns
     - the balance window of 0.45 ns, then legalization and repair;
       limit 0.6 ns

Sign-off's 5% derates, early and late, apply on top of these arrivals in
every setup and hold check. The project's clock report gives insertion
and skew on the late arrivals with the 5% late derate, as in release 1.0:
the insertion is the latest register's arrival, the skew the spread of all
core and control registers' arrivals. The planned 2.47 ns is 2.59 ns with
the derate, which leaves 0.11 ns for routed stages that come out slower
than planned.

Leaf buffers that arrive more than 0.45 ns before the latest register get
delay cells in front of them, once at the clock tree stage and again after
global routing. The second balance reads the arrivals on global-route
parasitics, which see the lower layers that the gate, branch and leaf nets
take: run R13, balanced only at the tree, read 0.52 ns of skew there and
0.72 ns on its routed layout (the clock report's figures, with the 5% late
derate). Run R14, with the second balance, read 0.76 ns routed, since the
routed gate, branch and leaf stages still differ from the global-route
estimate by up to about 0.2 ns per leaf. Its routed registers showed two
causes. The gate stage took 0.15 to 0.50 ns at loads of up to about 70 fF,
which the 20 fF gate load of section 4.1 addresses. And its earliest
registers were the control registers (1.986 to 2.273 ns, against 2.045 to
2.739 ns for the core): the tree stage moves the control tree as a whole to
the middle of the core range, and the second balance then raised only the
core's early leaves. From run R16 the second balance takes the control
registers' leaves with the core's. The tree builder joins each sink
cluster to a parent by its own clustering, which knows no macros: in run
R18, 16 clusters in the spine hung on parents up to 600 um away across a
ring column, arrived 0.25 ns later on global-route parasitics than at the
tree stage, and the second balance put 1,003 delay cells in front of the
early leaves. Before the second balance, a cluster whose latest register
arrives more than the window after the earliest core or control register
is therefore hung on another net of the same level within 600 um that
drives only cluster buffers and fewer than eight of them (so never a net
with an SRAM clock pin), the one whose estimated arrival at the cluster
buffer lies nearest the median input arrival of all cluster buffers. The
move stands only where the cluster's latest register comes at least
0.05 ns earlier once the new wires are globally routed; the balance then
reads every arrival afresh. The measured figures of each layout are
given in runs/.

5. Memories
===========

The kit has no 512x48 macro, so each ring is the nearest single macro, used
48 bits wide with the upper 16 bits masked and unread. The queue uses the
two-port macro because the assembler writes while the stream master reads.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 38 22 22

   * - Memory
     - Macro
     - Size (um)
     - Clock to read data, slow / fast
   * - Ring 0 to 7
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 to 6.73 ns / 2.35 ns
   * - Queue
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5.25 to 5.39 ns / 1.91 ns

All signal pins of these macros lie on one long edge on Metal2, and their
supplies run upright on Metal4. At 8.695 ns a ring read leaves about 1.2 ns
after OCV and uncertainty, so the read data is captured in a register at the
macro's pin edge and nothing else happens in that cycle.

6. Port budgets
===============

The budgets are given in the following table. The lane budget is measured
against the lane clock at the block pins, the others against the mean clock
arrival at the registers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 12 14 25 25

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Lanes 0 to 3
     - west
     - ``lane_clkN``
     - 0.0 to 11.0 ns (pin)
     - none
   * - AXI4-Lite, ``ctrl_irq``
     - north
     - ``ctrl_clk``
     - 11.3035 ns (65%)
     - 11.3035 ns (65%)
   * - AXI4-Stream
     - east
     - ``core_clk``
     - 3.91275 ns (45%)
     - 3.91275 ns (45%)
   * - Scan, in shift
     - south
     - ``core_clk``
     - 16.0 ns (40%)
     - 16.0 ns (40%)

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. The AXI4-Lite
budget leaves 6.09 ns inside the block, so its inputs and outputs are
registered in the north band next to the pins. The stream leaves 4.78 ns, so
the ``m_axis_*`` outputs come straight from registers and ``m_axis_tready``
goes into a skid register.

Lane data may change right after the lane clock edge. Sign-off times hold at
the capture registers with the data changing 0.0 ns after the lane clock edge
at the pins, against the lane trees as built (:doc:`integration`, section 3).
The flow's hold repair treats the lane inputs like every other endpoint. A
lane clock that reaches the pins later than its data comes off that hold
slack, so the SoC must keep each lane's clock and data matched at the pins.
The latency from the latest marker at the pins to the aligned marker is at
most 3 x 54.107 + 6 x 8.695 = 214.5 ns.

7. Floorplan
============

The core is sized so that cells and macros fill 53% of it. The macros take
1,297,086 um2 (eight rings of 150,101 um2 and the queue of 96,266 um2). The
cells are taken from the synthesized netlist with every flop as its scan
twin, and grow through port buffers, the clock trees, repair and hold
buffers. Release 1.0 grew by 26% (run R5 measured 24.8% through global
route). Release 1.1's leaf structure (section 4.1), sized tree (section
4.2) and shared ties cut that growth: run R14 grew by 15.7% to its final
layout (1,472,529 um2), and run R17, with the gate load of 20 fF (section
4.1), by 17.8% (1,499,580 um2). The trees of the widest nets and the
chains ordered by clock leaf (section 4), the late clusters hung again
(section 4.2) and the power recovery bring it to 16.5%: run R21 grew by
16.4% (1,266,402 to 1,474,487 um2). The following table derives the
outline from the gated RTL's synthesis (``make synth``) and that growth.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Basis
   * - Synthesized logic
     - 1,057,394 um2
     - 51,682 cells, ABC without ORFS's buffering and upsizing
   * - Scan twins
     - 208,003 um2
     - 14,330 flops
   * - Growth to the routed layout
     - 16.5%
     - R21: 16.4%
   * - Cells, routed
     - 1,474,188 um2
     - goal at most 1,475,000 um2 (section 9); R28 1,472,910 um2; R29,
       with 16,330 um2 of diodes at the SRAM pins, 1,489,978 um2, over the
       goal
   * - Core at 53%
     - 5,226,392 um2
     - 2,705.76 x 1,931.58 um on the row and site grid, 1.40:1
   * - Die
     - 5,510,516 um2
     - 2,766.24 x 1,992.06 um with a 30.24 um margin; limit 6,000,000 um2,
       release 1.0 5,763,128 um2

The margin between core and die edge is 30.24 um on each side, as in
release 1.0: eight rows (63 sites), a multiple of both the site width and
the row height, so that the core's rows and sites start on the grid. The
pins sit on the die edge beyond it. Release 1.0's outline was 2,768.2 x 1,976.9 um
of core in a 2,828.6 x 2,037.4 um die.

The macros form two columns of four horizontal strips. In each column the top
two face each other across channel A and the bottom two across channel B, and
the middle pair sits back to back with a 40 um gap.

::

                 north: s_axil_*, ctrl_irq, ctrl_clk, core_clk, resets
   +---------------------------------------------------------------------+
   | register file and control crossing                                  |
   |       [ ring 0   R0 ]   spine   [ ring 1   R0 ]                     |
 W | lane  === channel A: ring ports 0-3, tap history 0-3 ===   decoders |
 e | 0..3  [ ring 2   MX ]  corr.   [ ring 3   MX ]             frame   | E
 s | and   - - - - - - - - - - -  demod  - - - - - - - - - -     asm.    | a
 t | writer[ ring 4   R0 ]           [ ring 5   R0 ]                     | s
   |       === channel B: ring ports 4-7, tap history 4-7 ===   m_axis_* | t
   |       [ ring 6   MX ]           [ ring 7   MX ]                     |
   |                                        [ queue  MX ]                |
   |  south: scan_in, scan_out, scan_en, test_mode                       |
   +---------------------------------------------------------------------+

The regions are a west band of about 250 um for the lane receivers (in lane
order north to south, each at the height of its pins), the aligner and the
writer; the two macro columns of 784.5 um; a central spine of about 350 um for
the correlator arithmetic and the demodulator; an east band of about 250 um
for the decoders and the frame assembler; and a north band of about 165 um for
the register file. The queue lies flat in the south band, below the east half
of ring 7 and the east band (MX, pins facing north), next to the ``m_axis_*``
pins. At 702.8 um it is too wide for the east band. Its Metal4 supply pins run
upright like the rings' and are crossed by the same Metal5 straps. Ring ports
and the tap history sit in channels A and B in front of their macros' pins.
Macros are placed by script from the regions, with a halo of at least 40 um on
their pin edges.

Signals route on Metal2 to Metal5. The block grid is Metal1 followpins,
horizontal Metal5 straps, which also cross the SRAMs' Metal4 supply pins, and
vertical TopMetal1 straps, which are the block's power pins. TopMetal2 is
left to the SoC. Static IR drop is at most 3% on each rail, fed at the points
that the SoC's TopMetal2 straps give. In the SoC the block's drop adds to the
SoC grid's own, so the 3% is shared between the two levels. The block takes
0.25% on each rail as its share, which leaves 2.75% to the SoC grid from the
pads to the feed points. The block's measured drop against its share is
given in the integration notes.

8. Verification
===============

The Python model in model/ implements this specification. It generates bursts
of all four classes with noise, frequency and timing offsets, runs the
receiver as specified, and writes the vectors and expected records in
tests/cases/. The self-checking top-level bench in tb/ drives the lanes from
those vectors and checks every record at the stream port. It runs under
Verilator in at most twelve runs. The skew, late, missing-marker and overflow
cases run at the air rate. Compressed runs stay below the highest sustained
rate of section 1.1 and keep their marker skew within 15 words at their rate.
The Gray bus delay and skew, the lane latency, clock insertion and skew,
utilization, scan shift and the four-state reset run are the project's own
scripts.

9. Release 1.1 targets
======================

Release 1.1 keeps every target of release 1.0 and recovers power and area.
Its own targets, which the sign-off configuration holds as goals, are:

.. list-table:: Release 1.1 targets
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Release 1.0
   * - Workload power (``power_mw``)
     - at most 46.0 mW
     - 57.44 mW, of which the clock network 38.80 mW (``clock_power_mw``,
       recorded beside it)
   * - Standard cell area (``cell_area_um2``)
     - at most 1,475,000 um2
     - 1,603,210 um2
   * - Die area (``die_area_um2``)
     - below 5,763,128 um2, at 53% utilization within one point
     - 5,763,128 um2
   * - Setup slack, every mode and corner
     - at least +0.088 ns
     - +0.088 ns
   * - Hold slack, every mode and corner
     - at least +0.055 ns
     - +0.0547 ns
   * - Core and control skew, slow corner
     - at most 0.557 ns
     - 0.557 ns
   * - Lane skew, slow corner
     - at most 0.450 ns
     - 0.450 ns

The hold goal is set at +0.0546 ns, release 1.0's +0.054676 ns, which its
reports print as +0.055 ns. The skews are the project's clock report's.

