..
   ---------------------------------------------------------------------------
   r10_closure.rst : closure of the items left by S6, layouts R7 and R8
   ---------------------------------------------------------------------------

=====================================================================
R10 Closure of the items left by S6, layouts R7 and R8, release 1.0
=====================================================================

Sign-off run S6 on layout R6 left five items open (runs/r09_signoff_s6.txt
and signoff/pending at 9c66a0d): the electrical rules (16 slew and 3
capacitance pins), one antenna net, 40 register clock pins over 150 ps at
the typical corner, a delay cell in front of one Gray pointer synchronizer
(the project's Gray report), and the record, which a run made in parts
could not renew. This record gives the cause found for each, the fix, and
the layouts and sign-off runs that followed. Figures marked "flow" are the
flow's own extraction with the kit's nominal rules taken 11% high (slow)
and 11% low (fast); sign-off takes them 12% either way.

1. Causes and fixes on R6 (commit 027bd4b)
==========================================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Cause, read on R6
     - Fix
   * - Gray report
     - The delay cell ``hold35801`` on lane 3's ``rd_gray[2]`` came from the
       second repair stage's shift session (``eco2_shift_edits.txt``). Its
       first pass held out only the net at each synchronizer's ``D`` pin.
       The first repair stage had already put two ``sg13g2_buf_1`` on that
       path, so the net at the pin was theirs, and the first pass put the
       delay cell on the register's own net ahead of them.
     - ``repair_hold_clear_of_synchronizers`` (flow/backend.tcl) holds out
       every net from a first stage's ``D`` pin back through buffers and
       delay cells to the launching register, then repairs the rest with
       plain buffers only. Every hold repair of the flow uses it (clock
       tree stage, global route stage, both repair stages, shift session).
   * - Electrical
     - The repair stages read the extracted SPEF, which holds no wire for a
       net that the session itself made or changed; their electrical repair
       therefore saw such nets without wire (OpenROAD warns EST-0027, "no
       estimated parasitics"). The second repair put ``fanout35652``, a
       ``sg13g2_buf_1``, on a net that its own route made 454.1 fF long.
     - The electrical repair runs after the timing repair on placement
       estimates for every net, so that the nets it makes carry wire too
       (flow/eco.tcl).
   * - Antenna
     - Three antenna rounds after the second repair's route left net35773
       at a ratio of 277 (200), and the stage stopped there, so R6 was
       finished by hand.
     - Five rounds, and what the last repair leaves goes on to sign-off's
       antenna check instead of stopping the flow (``check_route``).
   * - Clocks
     - Leaf clusters were cut at 30 fF by the placement estimate, and the
       routed leaf nets came out longer: 40 pins up to 163.35 ps (150).
     - Clusters cut at 25 fF (flow/backend.tcl ``leaf_max_load``).
   * - Record
     - S6 was made in parts.
     - A whole run with ``--record`` (S8 below).

The flow's thread count went from 8 to 12 with the same commit, since the
machine had cores to spare; every stage is pinned to it.

2. Layout R7 and sign-off run S7
================================

R7 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 027bd4b
with an empty build folder, 12 threads. Stage times (s): synth 67, global
place 316, place 35, gates 38, cts 527, groute 267, route 895, eco 1,049,
eco2 1,082, finish 6, gds 19, views 593.

- ``gates``: 257 gates cloned to 4,200 leaf gates (R6: 3,429 leaf drivers
  in all), 671 ``sg13g2_buf_1`` leaf buffers, largest estimated leaf load
  25.0 fF.
- ``cts``, slow corner, placement parasitics (estimate): core and control
  insertion 1.783 to 2.304 ns, skew 0.521 ns (R6: 2.343, 0.527); lanes
  1.318 to 1.482 ns, skew at most 0.405 ns; setup +0.058 ns, hold +0.097 ns.
  Synchronizer input nets held out of the first hold repair: 55.
- ``groute``: setup +0.066 ns, no overflow. ``route``: no DRC marker, no
  antenna violation carried.
- ``eco`` (flow): before, 3 slew and 5 capacitance pins, setup +0.107 ns,
  hold +0.032 ns; 8 buffers at the limits, 7 hold buffers, electrical
  repair on placement estimates 35 buffers in 25 nets, 256 nets routed
  again, 18 diodes; after, no slew pin, 1 capacitance pin (an SRAM output),
  setup -0.038 ns, hold +0.074 ns.
- ``eco2`` (flow): 1 buffer at the limits, 2 electrical buffers; after, no
  pin over a limit, setup +0.137 ns, hold +0.081 ns, shift hold +0.081 ns
  (fast) and +0.280 ns (slow); no antenna violation, no DRC marker.
- Placed cells (``make cell-count``): 73,877, of which 3,943 gate clones,
  1,410 tree buffers, 61 tree delay cells (R6: 246), 773 hold buffers (R6:
  892), 11,125 repair buffers, 504 diodes.

S7 (``signoff run --record`` inside that ``make signoff``, version 1.6d)
passed every check except two. Electrical failed one pin at the slow corner
in both modes, ``g_ring[5].u_ring.u_sram.u_macro/A_DOUT[12]`` at 65.35 fF
(at most 64). Antenna and clocks now pass, and fail only because their
pending rows had nothing left under them. The lock check read N/A in that
clone, which has no locked files beside it. The project's own scripts all
passed on R7 (reset X 0, scan 16 of 16 chains, Gray buses at most
1.296 ns / 0.143 ns slow and 0.508 / 0.049 ns fast, core and control
insertion 2.397 ns with 0.556 ns of skew, lanes at most 1.443 ns and
0.450 ns, utilization 52.99%, lane latency 144.862 ns).

S7 took 87 minutes for its DRC part (the main deck and the kit's extra
rules), 47 for RTL against the netlist and 42 for gate simulation, with the
next layout building beside it. Its excerpt is runs/r10_signoff_s7.txt. The
own scripts' figures on R7 differ from R8's (runs/r10_own_signoff_r8.txt)
only in the core skew (0.556 ns) and utilization (52.99%).

3. The SRAM output over its capacitance limit
=============================================

The flow's own reading of R7's final extraction gave that pin a slack of
-0.00 at the limit, while the count that its reports print
(``max_capacitance_violation_count``) gave none; the net runs about 240 um
from the macro pin to its capture register. Sign-off reads the kit's
nominal rules 12% high at the slow corner where the flow reads them 11%
high, and its extractor differs a little from the flow's. A fourth pass of
the routed-layout repair would route every net again and move others over
their limits, as each pass has done (R6).

Fix (commits ccc6848 and 5e65e70): a ``limits`` stage after ``eco2``
(flow/limits.tcl, flow/README.rst section 10.5). It reads the extraction
with every resistance and capacitance 5% higher (the SPEF units scaled),
puts a buffer at each pin then over a limit, as the repair stages do
(``buffer_limit_pins``, now shared with them), and routes only the nets
that changed, keeping every other wire. It repeats until no pin is over a
limit with that margin, at most four rounds.

Two trial runs on a copy of R7's ``5_3_eco.odb`` (4 threads, not part of
any layout): the first round found 3 SRAM data inputs (0.61 to 0.63 ns
against 0.60) and 4 capacitance pins (up to 67 fF against 64 at the SRAM
output, 300 to 310 fF against 300 elsewhere) with the margin, put 7 buffers
in and routed 14 nets again; the router moved wires next to them, which
left an SRAM address pin at 0.61 ns and one net at 300 fF by the flow's
plain reading. A second round on that result put 3 buffers in, routed 6
nets, and left no pin over a limit with the margin. Setup stayed at
+0.137 ns, hold at +0.083 ns, shift hold at +0.083 ns (fast). That trial
is why the stage repeats.

4. Layout R8 and sign-off run S8
================================

R8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ccc6848
with an empty build folder. Before the run reached the ``limits`` stage,
the clone was brought to 5e65e70 (the stage's repeat) and 0772bbe (the
pending list emptied); neither commit changes a file that an earlier stage
reads, so every stage ran on the files of the commit it is stamped with.
Every database up to ``eco2`` is the same file as R7's, byte for byte
(``5_route.odb``, ``5_2_eco.odb``, ``5_3_eco.odb``, by MD5): the flow
repeats exactly at a pinned thread count, and the limit buffering that
moved into a shared procedure with ccc6848 places the same cells.

The ``limits`` stage (1,198 s) ran two rounds:

- Round 1 read 3 SRAM data inputs of ``g_ring[5]`` at 0.61 to 0.63 ns
  (limit 0.60) and 4 capacitance pins (``A_DOUT[12]`` of ``g_ring[5]``,
  ``u_frame_asm.rs_thresh[2]``, ``place23821``, ``place24036``) with the
  extraction 5% high, put 7 buffers in and routed 14 nets again; no DRC
  marker, no antenna violation.
- Round 2 read ``g_ring[4]``'s ``A_ADDR[1]`` at 0.64 ns, ``g_ring[5]``'s
  ``A_DIN[14]`` at the limit and ``place23825`` at 320 fF with the margin,
  put 3 buffers in and routed 6 nets again.
- Round 3's reading with the margin found no pin over a limit.

After the stage (flow): no pin over a limit, setup +0.137 ns, hold
+0.083 ns, shift hold +0.083 ns (fast) and +0.280 ns (slow), 73,887 cells,
utilization 52.95%.

Placed cells of R8 (``make cell-count``, commit of this record, which
counts the ``limits`` buffers as repair buffers):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 37,357
     - 355,459.1
   * - scan flops
     - 14,325
     - 909,729.3
   * - clock gates, clones
     - 257, 3,943
     - 7,927.1, 121,621.0
   * - clock tree buffers, leaf buffers, delay cells
     - 1,410, 671, 61
     - 63,957.6, 4,869.8, 578.8
   * - repair buffers
     - 11,135
     - 94,287.1
   * - hold buffers
     - 773
     - 11,670.2
   * - port buffers
     - 227
     - 3,295.0
   * - ties
     - 3,728
     - 27,056.3
   * - antenna diodes
     - 507
     - 2,759.7
   * - cells without diodes, fill and macros
     - 73,887
     - 1,600,451.4

S8 is the ``signoff run --record`` inside R8's ``make signoff``. Its checks
before the DRC part all passed, with ``lock`` compared against the locked
files, and gave SIGNOFF PASS: 29 checks passed, frozen, rebuilt, levels
and faults were not applicable, and the record was written, not compared.
Its DRC part, with the kit's extra rules, took 5,878 s and found nothing
(runs/r10_signoff_s8.txt). The own scripts gave OWN SIGNOFF PASS
(runs/r10_own_signoff_r8.txt): reset X 0, scan 16 of 16 chains, Gray buses
at most 1.296 ns and 0.143 ns (slow), 0.508 and 0.049 ns (fast), core and
control insertion 2.397 ns with 0.557 ns of skew, lanes at most 1.443 ns
and 0.450 ns, utilization 53.00%, lane latency 144.862 ns. The views check
ran after S8 in the same ``make signoff`` and passed, and ``make signoff``
ended with exit status 0. runs/signoff.csv as S8 wrote it equals the one
committed at aca6f86.

S8 took an hour or more for its DRC part alone, so the record was not left
to it. Once R8's GDS was written, the checks that give the recorded figures
ran on R8 with ``--record`` in a run of their own (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``, its
own output folder; SIGNOFF PARTIAL, all nine passed), and runs/signoff.csv
was committed from it (aca6f86): R4's figures replaced, power 92.94 to
57.44 mW, ``synth_cells`` 125,148 to 51,941, setup +0.088 ns, hold
+0.055 ns.

Power rose from S6's 51.38 mW to 57.44 mW with the smaller leaf clusters
(4,200 leaf gates and 671 leaf buffers against 3,429 leaf drivers in R6) and
the longer clock wiring that they bring; that reading is not separated by
net class here.

5. Release
==========

``signoff run signoff/brx_top.toml --release`` ran in R8's clone at
aca6f86, beside the rest of S8, with its own output folder
(runs/r10_release_r8.txt). It gave SIGNOFF PASS: 30 checks passed, and
frozen, rebuilt, levels and faults were not applicable (nothing is frozen,
no view is committed, no macro is a hardened block, no fault is listed).
The record passed with all 14 figures equal to runs/signoff.csv. As a
release of over 10,000 cells, its DRC ran the kit's main deck and left the
extra rules out; S8 ran them. Setup +0.088 ns (slow), hold +0.056 ns (fast,
registers), shift output hold +0.055 ns (``ctrl_irq``, fast), register
clock pin slew at most 138.51 ps at the typical corner, static drop 0.110%
and 0.115%, power 57.44 mW.

The three milestone-3 items that had been open longest closed as follows:
the core tree at the clock structure (R6), shift hold with its own repair
session (R6), and the electrical rules at their third attempt (R6: repair
stages on extracted parasitics, R7: electrical repair on placement
estimates, R8: the limits stage).
