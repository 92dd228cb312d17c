=====================================================
R18 to R25: cell area recovered for release 1.1
=====================================================

R17 (runs/r17_fourth_1_1.rst) met every target of release 1.0 and every
goal of release 1.1 but the cell area, 1,499,580 um2 against the goal of
1,475,000 um2. This record gives what the area was traced to, the trials
that judged each change before a full run, and the full runs R18 to R25.

1. Where the area was
=====================

R17's final layout by master (an OpenROAD session on ``6_final.odb``,
diodes counted as sign-off counts them, fill left out)::

  sg13g2_sdfrbpq_1     14,301 cells   908,171 um2   (61% of the cell area)
  sg13g2_buf_1          8,754          63,533
  sg13g2_xnor2_1        4,240          61,544
  sg13g2_slgcp_1        1,743          53,763      (gates and their clones)
  sg13g2_nand2_1        5,748          41,717
  sg13g2_buf_2          4,172          37,848
  sg13g2_buf_16           512          23,224
  sg13g2_dlygate4sd3_1    976          15,938      (hold cells)
  all cells                         1,499,582

The registers are fixed by the RTL (4,928 of them are the correlator's tap
history, ``u_sync_corr.g_history``), so the area had to come from the rest.
``scripts/repair_roots.tcl`` on the same layout put 2,974 buffers on
``scan_en`` (16,127 loads) and 2,040 on the core reset (11,958 loads); a
walk of the two trees found the scan enable's up to 20 buffers deep, with
many buffers driving one or two loads, where groups of eight need about
2,300. ``scripts/hold_classes.tcl`` put 494 of the 1,044 hold cells on
shift paths into ``SCD`` within the core clock.

2. Changes and the trials that judged them
==========================================

Synthesis (``flow/synth.tcl``, ``flow/abc_area.script``). ORFS's area
script maps for delay, then inserts buffers and sizes cells up; the flow
removes the buffers again. Three scripts were run through ``make synth``
on main's RTL, and two of them through global routing (6 threads, in clones
of c6ed770 with only the script changed)::

  script                                  logic um2   cells   tree stage          global route
  ORFS area script (R17)                  1,065,038  51,939   R17: -0.070 ns      R17: +0.011 ns
  the same without buffer -c, upsize -c   1,058,472  51,939   +0.031 ns, 1,473,560 +0.031 ns, 1,480,376
  map -a (area only), no buffer, upsize   1,053,637  50,854   -0.388 ns, 1,474,470 not judged

``map -a`` lost its area at the tree stage to the repair and missed setup
there; the script without buffering and upsizing was taken.

Trees of the widest nets (``flow/place.tcl``, ``fanout_trees.txt``). On
R17's global placement, the placement stage with the new trees gave::

  net               loads   buffers from global placement   tree   levels
  core reset        11,952                          2,039   1,708        4
  scan_en           14,582                          2,446   2,084        4

and 61,565 placed cells of 1,353,644 um2 against R17's 62,460 and
1,360,232 um2. Its clock tree stage (3 threads) ended at 1,482,924 um2
against R17's 1,489,490, with the same hold cells (783 and 785).

Chains by clock leaf (``order_chains_by_leaf`` in ``flow/chains.tcl``). On
R17's tree database (``4_1_tree.odb``) the chains changed leaf 11,598 times
before and 3,957 times after, every chain traced again whole (16 chains,
the same lengths and last registers).

Power recovery on the routed layout (``flow/eco.tcl``). On R17's final
layout with its parasitics, ``repair_timing -recover_power 100
-setup_margin 0.1`` resized 1,761 cells, took 7,548 um2 off and left setup
at +0.113 ns from +0.213 ns.

3. R18 (cdee4ac)
================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of cdee4ac with an
empty build folder::

  stage    cell area (um2)   WNS (ns)   hold (ns)   notes
  place        1,346,777      -0.041       -       trees: 1,958 + 2,446 buffers became 1,708 + 2,084
  cts          1,467,625      +0.112     +0.100    527 hold cells (R17: 785); leaf changes 11,731 to 3,903
  groute       1,479,743      -0.047     +0.100    balance: 1,003 delay cells, core 2.003-2.693 ns
  eco          1,480,113      -0.027     +0.079    recovery resized 1,466 cells; then 313 buffers

At global routing the latest core registers read 2.693 ns, where the tree
stage had estimated 2.440 ns. A trace of the latest register's clock path
on R18's ``5_1_groute.odb`` (global route redone in a session of its own)
found its cluster buffer ``clkbuf_leaf_44`` at (709, 1361) um hung on
``clkbuf_6_17__f`` at (660, 760) um, 600 um south across the west ring
column, a stage of 0.377 ns; the balance then delayed 1,003 leaves to within
0.45 ns of those registers. The eco stage's recovery resized 1,466 cells and
its electrical repair then put 313 buffers in 287 nets (R17's: 15), and
setup read -0.027 ns after that stage's route. R18 was stopped in ``eco2``:
its area could not reach the goal with the balance cells.

``retap_late_clusters`` (``flow/clock_tree.tcl``, 014c33b) hangs such
clusters on a nearer net of the same level before the balance. Its
``groute`` stage run on R18's ``4_cts.odb`` (3 threads) moved 16 clusters,
each one's latest register 0.13 to 0.32 ns earlier, read the core and
control range at 2.003 to 2.440 ns, needed no balance cell, and ended at
1,470,867 um2 with setup +0.056 ns and hold +0.101 ns. A first version that
also took the trunk's nets and the lane mux test chains hung the clusters
there, 0.8 to 1.5 ns early, and the balance put in 299 cells.

4. R19 (014c33b) and R20 (0b6d76e)
===================================

Both were started as clean ``make signoff`` runs and stopped on purpose in
their clock tree stage. R18's figures put the projected final area at about
the goal, so R19 was stopped for two more changes (0b6d76e): the hold
margin of the stages before routing, 0.10 to 0.08 ns, since the repair on
the routed layout (margin 0.065 ns, every net extracted) sets the final
hold slack and R18 took 527 hold cells at the tree stage; and the tie span,
40 to 80 um, since R18's 2,114 pins tied high took 518 ties where the
fanout limit allows 265 (R20's placement stage: 340 high and 256 low ties
instead of 518 and 270, 1,345,383 um2 placed). R20 was stopped so that
tb/pending, whose cell-area row sign-off reports as a failure once nothing
fails under it, was emptied first (82048c6); no flow stage reads it.

5. R21 (82048c6)
================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 82048c6 with an
empty build folder, at 12 threads. Stage times (s): synth 39,
global_place 226, place 39, gates 25, cts 471, groute 326, route 631,
eco 916, eco2 741, limits 893, views 365::

  stage    cell area (um2)   WNS (ns)   hold (ns)   notes
  place        1,345,383      -0.041       -       ties: 340 high, 258 low
  cts          1,464,607      +0.112     +0.080    430 hold cells; leaf changes 11,731 to 3,903
  groute       1,467,844      +0.056     +0.073    13 clusters hung again, 0 balance cells,
                                                   core and control 2.003-2.469 ns
  eco          1,469,223      -0.091     +0.069    recovery resized 1,445 cells; then 313 buffers
                                                   in 291 nets; 55 + 128 hold cells; 184 diodes
  eco2         1,469,767      +0.054     +0.076
  limits       1,470,159      +0.053     +0.076

(stage reports: cells without diodes, fill and macros; setup and hold at
the slow and fast corner with the flow's extraction.) The final layout,
counted as sign-off counts it (795 antenna diodes included), holds
1,474,487 um2 of cells, 513 um2 under the goal; its setup slack, +0.053 ns
on the flow's extraction, misses the goal of +0.088 ns. The recovery took
setup from +0.103 to +0.056 ns on the extracted layout (R18: +0.173 to
+0.094 ns), the stage's route then read -0.091 ns, and the second pass repaired to its
0.10 ns margin and its own route ended at +0.054 ns.

The project's scripts then found a fault of the new trees: each buffer and
its output net had the same name, so the written netlist declared each name
twice (Icarus: "'fanout_tree1_l2_4' has already been declared in this
scope") and the scan shift run failed before simulating, and the SPEF
readers of the clock report could not place those nets' nodes (STA-1652).
The reset X check and the Gray report passed (write pointers 0.641 to
1.096 ns at the slow corner, skew at most 0.252 ns). The run was stopped
in its sign-off step, since the netlist had to change.

6. R22 (15a3a05)
================

Changes against R21: the trees' output nets are named apart from their
buffers (``<buffer>_net``); the power recovery runs in the global-route
stage, after its timing repair and before its last electrical repair, so
that both repairs on the routed layout follow it; ties are shared within
120 um. R22 reached its global-route stage and stopped there after 281 s:
the resizer crashed inside ``RecoverPower::recoverPower``
(``std::_Rb_tree_increment``), with global-route parasitics loaded after
the leaf balance's incremental routes. The trials of the recovery that
ran to the end had placement or extracted parasitics loaded.

7. R23 (61d7923)
================

The recovery was moved to the clock tree stage, on placement estimates,
after that stage's setup and hold repair. R23 stopped in that stage after
404 s: the resizer crashed inside ``RecoverPower::recoverPower`` as in
R22, right after the hold repair (428 and 2 hold cells). Every run in
which the recovery completed (R18 and R21 in the first repair on the
routed layout, and the trials on R17's final layout and on a trial
global-route database, each in a fresh session) ran it on a database read
from disk, with no clock tree built or balanced in the same session; the
cause inside the resizer was not traced.

8. R24 (e9c8f9a)
================

The recovery is back in the first repair on the routed layout (margin
0.12 ns), and both repairs on the routed layout repair setup to 0.16 ns
instead of 0.10 ns, since R21's second pass repaired to 0.10 ns and its
route left +0.054 ns. Against R21, R24 also carries the trees' net names
and the tie span of 120 um.

R24 ran as one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
8a11812 (which changes only documents against e9c8f9a) with an empty build
folder, 12 threads; the flow took 66 minutes to GDS and the sign-off run
(S13) 51 minutes more, most of it DRC with the kit's extra rules.

.. list-table:: R24 by stage (the flow's own reports, slow corner)
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
   * - global route (15 clusters hung again, 0 core balance cells)
     - 1,467,483
     - +0.056
     - +0.078
   * - route, extracted
     - 1,467,483
     - -0.483
     - +0.033
   * - eco (recovery resized 1,457 cells; 303 buffers on slew misses)
     - 1,468,122
     - -0.012 routed
     - +0.073
   * - eco2 (setup to 0.16 ns: 9 cells sized up)
     - 1,468,599
     - -0.105 routed
     - +0.064
   * - limits
     - 1,468,740
     - +0.054
     - +0.064

S13 read SIGNOFF FAIL on two checks: ``electrical`` (three upper core
clock nets, ``clkbuf_6_7__f``, ``clkbuf_6_13__f`` and ``clkbuf_6_22__f``
of ``core_clk_upper_0_net``, with 11, 9 and 10 loads against the fanout
limit of 8, in both modes at every corner) and ``goals`` (setup
+0.0544 ns against +0.088 ns and hold +0.0427 ns against +0.0546 ns). The
rest passed (27 checks, DRC with the kit's extra rules among them), as did
the project's own scripts (OWN SIGNOFF PASS: reset X check, scan shift
through all 16 chains, Gray delay at most 0.975 ns and skew 0.239 ns at
the slow corner, core insertion 2.509 ns and skew 0.485 ns, lanes 1.301
to 1.455 ns with skew at most 0.383 ns, utilization 52.99%, lane latency
145.284 ns) and the views check. Its figures: cell area 1,472,800 um2
(2,200 under the goal), die 5,511,472 um2, workload power 36.27 mW of
which the clock network 17.81 mW, routed wire 5.15 m.

The three causes, each read from the layout:

- Fanout. ``retap_late_clusters`` took the candidate nets' load counts
  once, before its moves, and hung up to four clusters on one net of
  seven loads. It now counts each move onto a net.
- Setup. The worst path ends at ``u_sync_corr.corr_entry[8]``, whose
  register global placement put 563 um south of its driver
  (``_62732_``); the recovery took that driver from ``sg13g2_nand2_2`` to
  ``sg13g2_nand2_1`` on a 196 fF net (path +0.98 ns to +0.23 ns, still
  above its margin), and the second route lengthened the net to 232 fF and
  the launching register's net from 189 to 233 fF, so the path read
  -0.10 ns and the limits stage brought it back to +0.054 ns. Of the 1,387
  cells the recovery sized down, 264 drove 100 fF or more (1,312 of
  5,868 um2 recovered); such drivers now keep their size.
- Hold. The worst hold paths (+0.0427 to +0.048 ns, fast corner) run from
  the control registers into ``u_regs.u_ctrl_xing``, which the flow read at
  +0.064 ns. The flow's fast SPEF held 0.786 of the nominal capacitance
  where the views' held 0.88: ``adjust_rc`` scales the extracted values,
  and ``flow/extract.tcl`` gave the fast corner its factor relative to the
  slow one's. On R24's final layout the corrected extraction gives the
  views' values (first nets 0.703 and 0.978 pF against 0.628 and 0.873).

R24's cells by kind (``make measure``) and power by group (``make
power-groups``, S13's per-instance power):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - Logic
     - 37,357
     - 348,978
     - 2.649
   * - Scan flops
     - 14,325
     - 909,702
     - 13.246
   * - Clock gates and clones
     - 257 and 1,437
     - 7,927 and 44,324
     - 0.414 and 2.905
   * - Clock tree buffers
     - 874
     - 31,603
     - 10.380
   * - Leaf and branch buffers
     - 3,294
     - 29,430
     - 3.943
   * - Tree delay cells
     - 123
     - 1,147
     - 0.158
   * - Repair buffers
     - 9,727
     - 79,393
     - 1.459
   * - Hold buffers
     - 614
     - 9,437
     - 0.057
   * - Port buffers, ties, diodes
     - 228, 575, 742
     - 2,627, 4,173, 4,039
     - 0.012
   * - Without diodes, fill and macros
     - 68,811
     - 1,468,741
     -

9. R25 (42878a1)
================

Changes against R24: the fast corner's parasitics at 0.88 in the flow's
extraction, the cluster moves counted per net, and drivers of 100 fF or
more kept from the power recovery.

R25 ran as one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
42878a1 with an empty build folder, 12 threads (sign-off run S14). The
recovery kept 1,213 drivers and resized 1,213 cells, and the repair after
it put 211 buffers on slew misses (R24: 303); the route of that first repair read setup
at +0.153 ns and hold at +0.060 ns, no clock net was over the fanout limit,
and the global-route balance hung 14 clusters again with no core delay
cell (2.003 to 2.482 ns).

S14 passed 28 checks (DRC with the kit's extra rules among them) and
failed the goals check on the setup slack alone: +0.0103 ns against
+0.088 ns. Its figures: cell area 1,473,510 um2, die 5,511,472 um2, power
36.27 mW of which the clock network 17.82 mW, hold +0.0677 ns, wire
5.14 m, static drop 0.076% (VDD, 0.91 mV) and 0.111% (VSS, 1.33 mV). The
project's scripts gave OWN SIGNOFF PASS (core insertion 2.542 ns, skew
0.510 ns; lanes 1.300 to 1.459 ns, skew at most 0.376 ns; utilization
53.00%; Gray delay at most 1.189 ns and skew 0.235 ns at the slow corner;
lane latency 145.430 ns; scan shift through all 16 chains; reset X check)
and the views check passed its 23 items.

S14's worst setup path runs from ``g_lane[3].u_lane_rx.u_core_rst_sync``
through the core reset's fanout tree (four levels, 1.15 ns in its last
``sg13g2_buf_1``) into the enable of
``u_frame_asm.u_word_gate.u_cell_clone_2``, and on the way through a
``sg13g2_dlygate4sd3_1`` of 0.98 ns named as a wire buffer
(``wire34345``). Read stage by stage from R25's databases, that cell was a
``sg13g2_buf_8`` from the global-route stage to the route, and a
``sg13g2_dlygate4sd3_1`` from the first routed repair on
(``5_2_eco_repaired.odb``), where ``wire33191`` on the same path also went
from ``sg13g2_buf_8`` to ``sg13g2_buf_2``; that stage runs the hold repair
and the power recovery, and which of the two made the swap was not
traced. Keeping delay cells out of the recovery's choices is the next
step; it was not run. This is the third attempt at the setup goal (R21 +0.053 ns,
R24 +0.054 ns, R25 +0.0103 ns), so the goal stands in tb/pending with the
best figure, +0.054 ns.

R25's cells by kind (``make measure``): logic 37,357 (349,023 um2), scan
flops 14,325 (909,711), gates 257 and clones 1,437 (7,927 and 44,324),
tree buffers 874 (31,603), leaf and branch buffers 3,294 (29,430), tree
delay cells 123 (1,147), repair buffers 9,637 (78,995), hold buffers 735
(11,095), port buffers 228 (2,642), ties 575 (4,173), diodes 631 (3,435);
68,842 cells and 1,470,070 um2 without diodes, fill and macros.
