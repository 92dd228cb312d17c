..
   ---------------------------------------------------------------------------
   runs.rst : table of flow and verification runs
   ---------------------------------------------------------------------------

==========
Run table
==========

Each row is one run of the flow on the commit named, at the slow corner
(slow_1p08V_125C, 5% OCV, 3% setup uncertainty) for setup and the fast corner
for hold. Placement figures use estimated parasitics. A dash means that the
stage did not produce the figure. Records of the runs that decided something
are listed after the table.

.. list-table:: Flow runs
   :header-rows: 1
   :widths: 7 12 12 10 10 10 9 9 11 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - P1
     - uncommitted RTL
     - placement
     - -2.993
     - -114.972
     - -
     - -
     - -
     - 1,508,525
     - 81,203
   * - P2
     - uncommitted RTL
     - placement
     - -0.44
     - -
     - -
     - -
     - -
     - -
     - 79,691
   * - P3
     - 4082f05
     - placement
     - -0.116
     - -0.254
     - -0.20 (ideal clocks)
     - -
     - -
     - 1,463,158
     - 75,337
   * - R1
     - 864da59 RTL, 4082f05 flow with back-end stages
     - detailed route, GDS
     - -0.149
     - -0.149
     - +0.003
     - 0
     - 0 (router)
     - 1,615,117
     - 79,495
   * - R2
     - 1ad2763 (placement of P3)
     - detailed route, GDS, views
     - +0.180 (extracted)
     - 0.000
     - 0.000 (fast, extracted)
     - 0
     - 0 (router)
     - 1,638,871
     - 81,238
   * - P4
     - 839b1e9
     - placement
     - -0.276
     - -12.316
     - -
     - -
     - -
     - 1,469,316
     - 75,750
   * - R3
     - a514b97 (placement P4)
     - repair on the routed layout, detailed route, GDS, views
     - -0.615 (extracted, RC x1.11)
     - -1.300
     - -0.070 (fast, extracted, RC x0.89)
     - 0
     - 0 (router)
     - 1,699,559
     - 86,094
   * - R4
     - 8eaf20c (R3's repaired layout)
     - second repair, detailed route, GDS, views
     - +0.148 (extracted, RC x1.11)
     - 0.000
     - +0.036 (fast, extracted, RC x0.89)
     - 0
     - 0 (router)
     - 1,702,063
     - 86,243
   * - R5
     - bd02626 (gated RTL)
     - clock tree (missed its targets), global route, stopped in detailed
       route
     - -0.019 (clock tree stage)
     - -0.031
     - +0.093
     - 0
     - -
     - 1,576,525
     - 75,037
   * - R6
     - 9e169cc, second repair e0d0f31
     - two repairs on the routed layout, GDS, views; sign-off S6
     - +0.032 (S6, slow)
     - 0.000
     - +0.058 (S6, fast)
     - 0
     - 0 (router); DRC in S6
     - 1,568,881
     - 72,898
   * - R7
     - 027bd4b, clean clone
     - two repairs on the routed layout, GDS, views; sign-off S7
     - +0.088 (S7, slow)
     - 0.000
     - +0.052 (S7, fast)
     - 0
     - 0 (router); DRC clean in S7
     - 1,603,000 (S7)
     - 73,877
   * - R8
     - ccc6848, clean clone; limits stage of 5e65e70
     - R7's flow, then the limits stage; sign-off S8, release run
     - +0.088 (REL, slow)
     - 0.000
     - +0.055 (REL, fast)
     - 0
     - 0 (router); DRC clean in REL and S8
     - 1,603,210 (REL)
     - 73,887
   * - R8 again
     - 0994529, clean clone
     - release 1.0 rebuilt to the final layout; ``signoff --only power``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
   * - R12
     - 6b58d6c with the 1.1 changes, r 0.10
     - placement, then five trials of ``gates`` and ``cts`` on copies of it
     - +0.046 to +0.069 (CTS, est.)
     - 0.000
     - +0.094 to +0.099 (CTS, est.)
     - not routed
     - not routed
     - 1,459,674 to 1,494,024 (CTS)
     - 69,041 to 71,793

   * - R13
     - a781ab4, clean clone
     - ``make signoff --record``; sign-off S9 failed the hold goal, own
       clock report failed core skew (0.721 ns)
     - +0.090 (S9, slow)
     - 0.000
     - +0.022 (S9, fast)
     - 0
     - 0 (router); DRC clean in S9
     - 1,471,600 (S9)
     - 69,509

   * - R14
     - b329a7d, clean clone
     - ``make signoff --record``; own clock report failed core skew
       (0.759 ns); S10 setup +0.077 and hold +0.041 ns, under the goals
     - +0.077 (S10 report, slow)
     - 0.000
     - +0.041 (S10 report, fast)
     - 0
     - 0 (router)
     - 1,472,529 (count with diodes)
     - 69,618

   * - R15
     - 7183755 and 76afb79 on R14's placement
     - ``gates`` to ``route`` trial: gate load 20 fF; clock report on the
       routed layout 0.737 ns skew, 2.735 ns insertion
     - -0.149 (route, global-route parasitics)
     - -0.522
     - -0.054 (route)
     - 0
     - not checked
     - 1,471,330 (tree stage)
     - 68,525 (tree stage)

   * - R16
     - 446d317, clean clone
     - ``make signoff --record``, stopped as sign-off began: setup -1.411
       ns after the repairs on the routed layout (diode-loaded nets);
       clock report on the final layout passes, skew 0.552 ns
     - -1.411 (limits, extracted)
     - -44.447
     - +0.076 (limits, extracted)
     - 0
     - not checked
     - 1,497,363 (count without diodes)
     - 70,455

   * - R17
     - f64b5de, clean clone
     - ``make signoff --record``; S11 passed 28 checks and failed the cell
       area goal alone; OWN SIGNOFF PASS (core skew 0.552 ns); views check
       PASS
     - +0.213 (S11, slow)
     - 0.000
     - +0.0742 (S11, fast)
     - 0
     - 0 (router); DRC clean in S11
     - 1,499,580 (S11)
     - 70,364

   * - R18
     - cdee4ac, clean clone
     - ``make signoff --record``, stopped in ``eco2``: the global-route
       balance put 1,003 delay cells behind 16 late sink clusters
     - -0.027 (eco, extracted)
     - -0.027
     - +0.079 (eco, extracted)
     - 0
     - not checked
     - 1,480,113 (eco, without diodes)
     - 70,108 (eco)

   * - R19
     - 014c33b, clean clone
     - ``make signoff --record``, stopped in ``cts`` for the hold margin and
       tie span (0b6d76e)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - R20
     - 0b6d76e, clean clone
     - ``make signoff --record``, stopped in ``cts`` to empty tb/pending
       (82048c6); placement 1,345,383 um2
     - -
     - -
     - -
     - -
     - -
     - 1,345,383 (place)
     - 61,393 (place)

   * - R21
     - 82048c6, clean clone
     - ``make signoff --record``, stopped in sign-off: the netlist declared
       the trees' buffer and net names twice (scan shift could not compile
       it); setup +0.053 ns misses the goal
     - +0.053 (limits, extracted)
     - 0.000
     - +0.076 (limits, extracted)
     - 0
     - 0 (router)
     - 1,474,487 (final, diodes counted)
     - 68,917 (without diodes)

   * - R22
     - 15a3a05, clean clone
     - ``make signoff --record``, stopped in ``groute``: the resizer crashed
       in the power recovery
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - R23
     - 61d7923, clean clone
     - ``make signoff --record``, stopped in ``cts``: the resizer crashed in
       the power recovery
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - R24
     - 8a11812, clean clone
     - ``make signoff --record``, complete (S13): SIGNOFF FAIL on
       ``electrical`` (three upper core clock nets with 9 to 11 loads) and
       ``goals`` (setup +0.0544, hold +0.0427 ns); OWN SIGNOFF PASS, views
       check PASS
     - +0.054 (S13)
     - 0.000
     - +0.0427 (S13)
     - 0
     - 0 (S13)
     - 1,472,800 (S13)
     - 68,811 (without diodes)

   * - R25
     - 42878a1, clean clone
     - ``make signoff --record``, complete (S14): SIGNOFF FAIL on ``goals``
       alone (setup +0.0103 ns against +0.088 ns, in tb/pending); OWN
       SIGNOFF PASS, views check PASS; release run on R25 at 219d325 in
       runs/r25_release.txt
     - +0.0103 (S14)
     - 0.000
     - +0.0677 (S14)
     - 0
     - 0 (S14)
     - 1,473,510 (S14)
     - 68,842 (without diodes)
   * - R26
     - e550db0, clean clone, signed off at 3d90a09
     - ``make gds``, then ``make signoff --record`` (S15): SIGNOFF FAIL on
       ``goals`` (hold +0.0429 ns against +0.0546 ns); OWN SIGNOFF FAIL on
       the core skew, 0.716 ns against 0.6 ns
     - +0.112 (S15)
     - 0.000
     - +0.0429 (S15)
     - 0
     - 0 (S15)
     - 1,470,938 (S15)
     - 68,407 (without diodes)
   * - R27
     - a7fbbfe (R26 to ``eco2``, limits stage of 37675ff)
     - limits stage again, ``make signoff --record`` (S16): SIGNOFF PASS, OWN
       SIGNOFF PASS, views check PASS; core skew 0.562 ns; ``signoff run
       --release`` at d832a6b SIGNOFF PASS (runs/r27_release.txt)
     - +0.2076 (S16)
     - 0.000
     - +0.0720 (S16)
     - 0
     - 0 (S16)
     - 1,471,653 (S16)
     - 68,477 (without diodes)
   * - R28
     - cb77104, clean clone
     - ``make signoff --record``, complete (S17): SIGNOFF PASS, OWN SIGNOFF
       PASS, views check PASS; core skew 0.515 ns, lane skew 0.386 ns;
       ``signoff run --release`` at e9391b0 SIGNOFF PASS
       (runs/r28_release.txt); release 1.1
     - +0.1297 (S17)
     - 0.000
     - +0.0754 (S17)
     - 0
     - 0 (S17)
     - 1,472,910 (S17)
     - 69,138 (S17 placed cells)
   * - R28b
     - 67dc897 (stages to placement from R29d's build, same inputs)
     - ``make gds``, R28 rebuilt; ``make antenna-strict`` on its GDS FAIL:
       4 gates behind ``g_ring[6]`` ``A_ADDR[0]`` (243.5) and ``g_ring[0]``
       ``A_ADDR[6]`` (227.2) over 200 (runs/r29_antenna_strict_r28.txt)
     - +0.130 (limits stage)
     - 0.000
     - +0.075 (limits stage)
     - 0
     - 0
     - 1,469,356 (limits stage, without diodes)
     - 68,485 (without diodes)
   * - R29d
     - the flow of d2a108c, uncommitted at the start
     - ``make gds`` stopped by hand in the eco stage once R29 started; the
       route stage's GDS read by ``make antenna-strict``: PASS, no SRAM net
       over 200, 4 standard-cell gates at 200.3
     - -0.085 (route stage)
     - -0.221 (route stage)
     - -0.241 (route stage, before the repairs on the routed layout)
     - 0
     - 0
     - 1,468,283 (route stage, without diodes)
     - 68,050 (without diodes)
   * - R29
     - a835cb6, clean clone (82755b6 taken before sign-off)
     - ``make signoff --record``, complete (S18): SIGNOFF OPEN, goals open
       on cell area (3,000 SRAM pin diodes); OWN SIGNOFF PASS with the
       strict antenna reading, views check PASS; not released
     - +0.2547 (S18)
     - 0.000
     - +0.0796 (S18)
     - 0
     - 0 (S18)
     - 1,489,978 (S18)
     - 72,127 (S18 placed cells)

.. list-table:: Run records
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Decision
   * - :doc:`r01_detector_values`
     - Detector values of the correlator taken from the reference model
   * - :doc:`r02_corr_taps`
     - ``CORR_TAPS`` = 4 from the first synthesis counts
   * - :doc:`r03_first_placement`
     - Correlator power path pipelined, and the outline sized from the
       measured scan area
   * - :doc:`r04_first_bench`
     - Bench, coverage and mutants pass on the complete RTL; record order
       stated in the interface
   * - :doc:`r05_first_full_pass`
     - First pass to GDS and the first full sign-off run: outline, grid, port
       buffers and shift resets changed
   * - :doc:`r06_second_route`
     - Rebuilt clock tree and antenna repair after detailed routing: setup
       met, lane skews met, core tree still over its insertion and skew
   * - :doc:`r07_third_route`
     - Clock mux test inputs on the core tree, leaf balance read once,
       electrical repair with margins, repair stages on the routed layout;
       sign-off runs S3 (R3) and S4 (R4)
   * - :doc:`r08_clock_gating`
     - Every enabled register bank behind a clock gate (84% of the flops),
       ABC buffers out of the synthesized netlist; bench, coverage, mutants
       and gate simulation again
   * - :doc:`r09_clock_structure`
     - Gate clones as leaf drivers, trunk and upper tree on Metal4 and
       Metal5, outline for 26% growth, two repairs on the routed layout;
       layouts R5 and R6, sign-off run S6
   * - :doc:`r10_closure`
     - Hold repair clear of the synchronizers, electrical repair on
       placement estimates, 25 fF leaf clusters, the limits stage; layouts
       R7 and R8, sign-off runs S7 and S8, release 1.0
   * - :doc:`r11_measure_1_0`
     - Release 1.0 rebuilt and its power split by group, unit and repair,
       ahead of release 1.1's recovery
   * - :doc:`r26_rejoin_blank`
     - Lane aligner rejoin and detection blank mended, run
       ``rejoin_blank``; limits stage repairs hold and the clock spread;
       layouts R26 and R27, sign-off runs S15 and S16
   * - :doc:`r28_first_window`
     - First window after a core reset waits only for lanes that the core
       reset reopened, run ``first_window``; layout R28 by one clean
       ``make signoff``, sign-off run S17, release 1.1
   * - :doc:`r29_sram_diodes`
     - A diode at every SRAM input and at every gate behind an SRAM output,
       and the kit's antenna rules read strictly on the GDS; layout R29,
       sign-off run S18, cell area goal open
   * - :doc:`r21_fifth_1_1`
     - Cell area traced and recovered: ABC script, trees for the widest
       nets, chains by clock leaf, late clusters hung again, power
       recovery, hold margin and tie span; layouts R18 to R25
   * - :doc:`r17_fourth_1_1`
     - Release 1.1 candidate: every 1.0 target and 1.1 goal met but the
       cell area (1,499,580 um2 against 1,475,000)
   * - :doc:`r16_third_1_1`
     - Gate load 20 fF and the control balance: routed core skew 0.552 ns;
       setup lost to fanout buffers on diode-loaded nets, fixed in the flow
   * - :doc:`r15_gate_load_trial`
     - Sign-off's corner parasitics traced (capacitance only); routed clock
       stages broken down; gate load of 20 fF and group buffers tried
   * - :doc:`r14_second_1_1`
     - Leaf balance on global-route parasitics: routed core skew 0.759 ns;
       power 33.10 mW by cell kind; fanout counts agree
   * - :doc:`r13_first_1_1`
     - First full run of the 1.1 flow: power 32.83 mW, cell area 1,471,600
       um2, routed core skew 0.721 ns and hold +0.022 ns; balance after
       global routing, fanout count traced
   * - :doc:`r12_clock_trials`
     - Repair buffers by net, shared ties, leaf structure and tree sizing
       judged at the clock tree stage on one placement
