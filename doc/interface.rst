..
   ---------------------------------------------------------------------------
   interface.rst : ports, registers and records of brx_top
   ---------------------------------------------------------------------------

=====================================
Laramie-BRX interface specification
=====================================

``brx_top`` receives eight VDL Mode 3 channels on four converter lanes and
delivers one record for each received burst on an AXI4-Stream master. Its
configuration and counters sit behind an AXI4-Lite slave. This document gives
everything that is visible at the block's ports, fully enough to verify the
block from its pins. The receive algorithms are given in :doc:`spec`.

1. Ports
========

1.1 Clocks and resets
---------------------

The block has six clock inputs and six reset inputs. Every reset is active low
and asserts asynchronously. Each is released inside the block on its own
clock.

.. list-table:: Clock and reset ports
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 115 MHz core clock (8.695 ns), the reference clock. In scan shift it
       carries the 25 MHz shift clock for every domain.
   * - ``ctrl_clk``
     - in
     - 57.5 MHz control clock, ``core_clk`` divided by 2 with rising edges
       aligned.
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 18.48 MHz +/-100 ppm forwarded converter clocks, asynchronous to the
       core and to each other.
   * - ``core_rst_n``
     - in
     - Resets the core domain (aligner, writer, correlator, demodulator,
       decoders, queue) and both sides of every lane buffer.
   * - ``ctrl_rst_n``
     - in
     - Resets the register file.
   * - ``lane_rst0_n`` to ``lane_rst3_n``
     - in
     - Resets one lane receiver and both sides of its buffer.

1.2 Lane ports
--------------

Each lane carries two channels. Channel ``2N + tag`` arrives on lane ``N``.
All lane inputs are sampled on the rising edge of the lane's own clock and may
change 0.0 to 11.0 ns after that edge at the block pins.

.. list-table:: Lane ports (N = 0 to 3, west edge, lane 0 northmost)
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``laneN_data[11:0]``
     - in
     - Two's complement sample component, I or Q.
   * - ``laneN_tag``
     - in
     - Channel within the lane (0 or 1).
   * - ``laneN_valid``
     - in
     - ``laneN_data`` and ``laneN_tag`` carry a word on this clock.
   * - ``laneN_marker``
     - in
     - Slot marker. It may come with or without ``laneN_valid``. When it
       comes with a word, that word is the first word of the new slot.

For each channel the words alternate I, Q, I, Q. The first word of a channel
at or after a marker is always I. Words of the two channels may interleave in
any order. At the air rate a lane carries 168,000 words per second (one word
in 110 lane clocks on average).

1.3 AXI4-Lite slave
-------------------

The register slave runs on ``ctrl_clk``. It has no ``prot`` signals, and
``bresp`` and ``rresp`` are OKAY (00) for a mapped address and SLVERR (10)
for an unmapped one. Write data bytes are taken according to ``wstrb``.

.. list-table:: AXI4-Lite ports (north edge)
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - Write address. Bits [1:0] are ignored.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - Write data.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - Write response.
   * - ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - Read address. Bits [1:0] are ignored.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - Read data.
   * - ``ctrl_irq``
     - out
     - Interrupt, high while any enabled bit of ``IRQ_STATUS`` is set. It
       comes from a register.

The slave takes a write when both the address and the data are valid, and
accepts at most one write and one read at a time. ``awready`` and ``wready``
are asserted together for one cycle. ``bvalid`` follows at least one cycle
later and is held until ``bready``. ``arready`` is asserted for one cycle when
no read response is pending, and ``rvalid`` follows at least one cycle later
and is held until ``rready``. While ``ctrl_rst_n`` is asserted, and in the
first ``ctrl_clk`` cycle after its release, ``awready``, ``wready`` and
``arready`` are low and ``bvalid``, ``rvalid`` and ``ctrl_irq`` are low.

1.4 AXI4-Stream master
----------------------

The stream runs on ``core_clk``. ``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast`` come straight from registers. ``m_axis_tready`` is taken
into a skid register, so the master never needs ``tready`` combinationally.
Once ``tvalid`` is high, it stays high with the same data until the transfer.
While ``core_rst_n`` is asserted, ``m_axis_tvalid`` is low.

.. list-table:: AXI4-Stream ports (east edge)
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``m_axis_tdata[31:0]``
     - out
     - Record word.
   * - ``m_axis_tvalid``
     - out
     - Word valid.
   * - ``m_axis_tready``
     - in
     - The MAC accepts the word.
   * - ``m_axis_tlast``
     - out
     - Last word of a record.

1.5 Test ports
--------------

.. list-table:: Test ports (south edge)
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - 1 in scan test: every domain is clocked from ``core_clk`` and the reset
       synchronizers pass the reset pins straight through. 0 in functional
       use.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains and opens every clock gate.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. Low in the RTL, where chains are not yet stitched.

2. Records
==========

Every burst that is detected and not cancelled gives exactly one record, unless
the queue lacks room for the whole record, in which case the record is dropped
whole and counted. A record never appears in part. Records leave in the order
in which the bursts became ready for the demodulator. A burst is ready once
its last sample is written and it has been declared, which for an M burst can
be up to 80 samples after its sync peak, so its record can follow that of a
burst on another channel whose last sample came slightly later.

2.1 Header words
----------------

The first two words are the same for every class. The following table gives
word 0.

.. list-table:: Record word 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:30]
     - Class: 0 M downlink burst (S1), 1 net entry request (S1*), 2 poll
       response (S2*), 3 voice or data burst (S2).
   * - [29:27]
     - Channel, 0 to 7.
   * - [26]
     - Header failure: a Golay codeword of the burst had more errors than the
       decoder corrects.
   * - [25]
     - Payload failure: the Reed-Solomon codeword of a V/D burst could not be
       corrected. Always 0 for M bursts.
   * - [24]
     - M estimate used: the frequency estimate of the M burst of the same slot
       was combined into this V/D burst's estimate.
   * - [23:16]
     - Slot count: the number of aligned slot markers, modulo 256, at the
       channel's last marker before the burst is declared, which is up to 80
       samples after its sync peak. The first slot after a core reset has
       count 1.
   * - [15:0]
     - Position: the sample index of the sync correlation peak, counted from
       the channel's first sample after that marker, which is sample 0
       (modulo 65,536). When the marker comes between the peak and the
       declaration, the position is negative, as a 16-bit two's complement
       value (65,496 for a peak 40 samples before the marker). A marker that
       arrives as the burst is declared may fall on either side.

The following table gives word 1.

.. list-table:: Record word 1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:20]
     - Frequency estimate: the phase step per symbol at the start of the data,
       two's complement, 4,096 units per turn.
   * - [19:16]
     - Golay corrections: bit errors corrected over the burst's header
       codewords.
   * - [15:8]
     - Reed-Solomon symbol errors corrected, erasures included (V/D only).
   * - [7:4]
     - Erasures used (V/D only).
   * - [3:0]
     - Zero.

2.2 Payload words
-----------------

An M burst (classes 0 to 2) gives a three-word record. Word 2 carries the two
12-bit information fields of its two Golay codewords, first codeword in bits
[23:12] and second in bits [11:0]. Bits [31:24] are zero. ``tlast`` is set on
word 2.

A V/D burst (class 3) gives a nineteen-word record. Word 2 carries the 12-bit
header information field in bits [11:0]. Words 3 to 18 carry the 62 data octets
of the Reed-Solomon codeword in order of transmission, four to a word with the
first octet in bits [31:24]. The last word carries octets 60 and 61 in bits
[31:16] and zero below. ``tlast`` is set on word 18. When the payload failure
flag is set, the octets are passed on as received.

3. Registers
============

All registers are 32 bits wide at word addresses on ``ctrl_clk``. Unused bits
read as zero and ignore writes. The following table lists them.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4252_5801
     - Block identifier and version.
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_FF0F
     - [3:0] lane enables, [15:8] channel enables.
   * - 0x08
     - ``COMMIT``
     - WO
     - 0
     - Writing 1 to bit 0 loads the core's working configuration from
       ``CTRL``, ``THRESH``, ``GAIN0``, ``GAIN1``, ``RS_CFG`` and ``AFC_CFG``.
       Reads as zero.
   * - 0x0C
     - ``THRESH``
     - RW
     - 0x0000_0030
     - [7:0] detection gain G (see :doc:`spec`, sync correlator).
   * - 0x10
     - ``GAIN0``
     - RW
     - 0x2020_2020
     - Channel gains, channel 0 in [7:0] to channel 3 in [31:24], unsigned
       with five fraction bits (0x20 is unity).
   * - 0x14
     - ``GAIN1``
     - RW
     - 0x2020_2020
     - Channel gains, channel 4 in [7:0] to channel 7 in [31:24].
   * - 0x18
     - ``RS_CFG``
     - RW
     - 0x0000_0804
     - [3:0] most erasures per codeword (0 to 10), [11:8] confidence below
       which an octet may be erased.
   * - 0x1C
     - ``AFC_CFG``
     - RW
     - 0x0000_005B
     - [7:0] agreement limit, in phase units of 1/4,096 turn, within which the
       M burst's estimate is combined into the V/D burst's (0x5B is 8.0
       degrees).
   * - 0x20
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Sticky events, cleared by writing 1: [0] aligned slot marker, [1] lane
       missing at a window's end, [2] late marker, [3] lane buffer overflow,
       [4] record dropped, [5] burst cancelled, [6] Golay failure, [7]
       Reed-Solomon failure, [8] record written.
   * - 0x24
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``IRQ_STATUS`` into ``ctrl_irq``.
   * - 0x28
     - ``LANE_STATUS``
     - RO
     - 0
     - [3:0] lane open (both sides of the buffer out of reset and enabled),
       [7:4] lanes missing at the last window's end, [11:8] lanes whose last
       marker was late.
   * - 0x2C
     - ``COUNT_CLEAR``
     - WO
     - 0
     - Writing 1 to bit 0 clears every counter. Reads as zero.
   * - 0x30
     - ``SLOT_COUNT``
     - RO
     - 0
     - Aligned slot markers.
   * - 0x34
     - ``MISS_COUNT``
     - RO
     - 0
     - Lanes missing at a window's end (one count for each lane).
   * - 0x38
     - ``LATE_COUNT``
     - RO
     - 0
     - Late markers.
   * - 0x3C
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - Lane buffer overflows (one count for each lost stretch of words),
       counted when the lane's next marker, which carries the gap flag, leaves
       the aligner.
   * - 0x40
     - ``BURST_COUNT``
     - RO
     - 0
     - Bursts detected, refused ones included (see :doc:`spec`, burst
       demodulator).
   * - 0x44
     - ``RECORD_COUNT``
     - RO
     - 0
     - Records written to the queue.
   * - 0x48
     - ``DROP_COUNT``
     - RO
     - 0
     - Records dropped because the queue was full.
   * - 0x4C
     - ``CANCEL_COUNT``
     - RO
     - 0
     - Pending bursts cancelled.
   * - 0x50
     - ``GOLAY_FAIL_COUNT``
     - RO
     - 0
     - Uncorrectable Golay codewords.
   * - 0x54
     - ``RS_FAIL_COUNT``
     - RO
     - 0
     - Uncorrectable Reed-Solomon codewords.

Counters are 16 bits wide, read in bits [15:0], and stop at 0xFFFF.

4. Ordering and shared resources
================================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. list-table:: Outcome of meeting requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI4-Lite write and read of the same register complete in the same
       cycle
     - The read returns the value before the write.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event
       arrives
     - The bit stays set: the event wins.
   * - ``COUNT_CLEAR`` in the cycle in which a counted event arrives
     - The counter reads 0 afterwards: the clear wins, and that event is not
       counted.
   * - Write to a configuration register without ``COMMIT``
     - The core keeps its working copy. The new value reads back at once.
   * - ``COMMIT`` while bursts are in flight
     - New lane and channel enables, gains and the detection gain take effect
       at once in the core, except that a channel's gain changes only at its
       next marker. Decoder settings take effect for the next burst. A lane
       that ``COMMIT`` enables discards words up to its next marker and takes
       part in alignment from that marker.
   * - Ring port: sample write, correlator read and demodulator read in one
     cycle
     - The write is served first, then the correlator, then the demodulator.
       A refused read is presented again. No request is lost.
   * - Queue lacks room for a whole record
     - The record is dropped and counted, whatever ``m_axis_tready`` does.
       Records already in the queue are kept.
   * - ``m_axis_tready`` low for a long time
     - Records queue up to 256 words. Later records are dropped whole. Input
       samples and detection go on.
   * - Two lanes' markers presented in one cycle
     - Both join the open window; their order does not matter.
   * - Lane buffer full when a word arrives
     - The word is dropped, the overflow counted once, and the lane discards
       words until its next marker, which carries a gap flag. Pending bursts of
       its two channels are cancelled when the gap is seen.

5. Behaviour under reset
========================

The following table states what a reset of one domain alone does, with
traffic running.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``lane_rstN_n``
     - Lane N's capture registers and both sides of its buffer are cleared,
       and the core closes its read port for the lane at a core clock edge.
       Pending bursts of the lane's two channels are cancelled. While it is
       closed the lane takes no part in alignment windows: it is neither
       waited for nor counted missing. Words arriving while the lane is in
       reset are lost. After release, each side waits until it sees the other
       side out of reset, and the lane then discards words up to its next
       marker, with which it takes part in alignment again. Other lanes and
       the register file are not affected.
   * - ``core_rst_n``
     - Every core register is cleared, including the aligner state, the
       per-channel sample counters, the correlator history and power sums,
       the burst queue and the output queue pointers. Records in the queue
       are lost, and ``m_axis_tvalid`` falls. Both sides of every lane buffer
       are flushed, and each lane restarts at its next marker. The first
       alignment window after release waits only for the enabled lanes that
       open within 128 core cycles (1.11 us) of the release and stay open. A
       lane that opens later takes part from the marker with which it
       rejoins. After release the core reloads its working configuration from the register file, so
       no software action is needed. The register file keeps its contents; its
       counters count nothing during the reset. A pulse shorter than one lane
       period has the same effect.
   * - ``ctrl_rst_n``
     - Every register returns to its reset value, and ``ctrl_irq`` falls. The
       core keeps running on its working configuration until the next
       ``COMMIT``. Core events during the reset are not counted.

In every case a channel declares no burst until 64 samples have been written
to its ring since its stream restarted, so ring contents from before the reset
never enter a detection.
