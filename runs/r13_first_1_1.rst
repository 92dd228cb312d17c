=====================================================
R13: first full run of the release 1.1 flow
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of a781ab4 with
an empty build folder, at the Makefile's 12 threads, from 19:05 to about
20:25 for the flow (67 minutes of stages) and on to sign-off run S9 on the
final layout. It was meant as the release run of 1.1. The project's clock
report failed it, so it is not a release.

2. Stages
=========

The following table gives the stages' figures at the slow corner, from
the stage reports (placement parasitics up to ``cts``, global-route
parasitics at ``groute``, extracted from ``eco`` on).

::

  Stage     WNS (ns)  hold (ns)  cell area (um2)  util.   notes
  place      +0.235       -        1,359,693      50.87%  784 ties kept of 3,728
  gates         -         -            -            -     1,023 gates (766 clones), 3,077 leaf, 144 branch buffers
  cts        +0.056    +0.091      1,460,403      52.80%  core 1.919-2.440 ns, skew 0.521; 134 delay cells
  groute     +0.032    +0.088      1,465,039      52.89%  no overflow, 6.40 m global route
  eco        +0.061    +0.063          -            -     12 hold, 73 limit buffers; 9 slew, 2 capacitance pins left
  eco2       +0.125    +0.073          -            -     no slew or capacitance pin left at the margin
  limits     +0.124    +0.073      1,468,116      52.95%  one round; no pin over a limit with the 5% margin

The tree at the clock tree stage met the issue's bar before routing: core
and control insertion 1.919 to 2.440 ns, skew 0.521 ns (1.0: 2.304 and
0.521), lanes at most 0.442 ns, gate enables +0.158 ns, 134 delay cells in
all the trees (1.0: 61), 752 tree buffers (1.0: 1,410).

3. What failed
==============

The project's clock report on the routed layout::

  CLOCK core.insertion PASS: 2.693 ns over 13137 registers against 2.7 ns
  CLOCK core.skew FAIL: 0.721 ns (1.971 to 2.693 ns) against 0.6 ns
  CLOCK lane_clk2.skew PASS: 0.461 ns (0.992 to 1.453 ns) against 0.5 ns
  CLOCK utilization PASS: 53.01% of the core against 53% within 1 point

The latest registers are ``u_sync_corr.g_history[6]`` lines behind clone 19
of their gate. Traced on the final layout with its extraction, that path
reaches the clone at 2.013 ns, the clone takes 0.352 ns into four leaf
buffers, and the leaf buffer 0.319 ns into five registers: 0.67 ns in the
two weak stages, where the earliest register (a plain branch buffer with
one leaf buffer and one register) takes 0.21 ns. The clock tree stage had
estimated every clock net on Metal4 and Metal5, but the gate, branch and
leaf nets route on the lower layers, and their weak drivers slow most
where the loads are largest. Global-route parasitics on the same tree read
the core at 1.933 to 2.627 ns, close to the routed 1.971 to 2.693 ns, where
the tree stage's estimate had read 1.919 to 2.440 ns. The leaf balance
therefore runs again after global routing, on those parasitics (flow notes
9.5): on R13's tree it put 280 delay cells in and read 2.108 to 2.627 ns.

The flow's own fanout count read three nets over eight that sign-off's
electrical check passed: the ``test_mode`` buffer with 16 loads (case
analysis holds it constant in both modes, so the repair left it and the
timer does not count it), and the shared ties of ``s_axil_rresp[0]`` and
``s_axil_bresp[0]``, each with eight SRAM pins beside its port. This is the
difference between the two counts that release 1.0 left untraced: the
flow counts nets that the timer holds constant. Both causes are removed in
the next run: the ``test_mode`` loads are split among copies of its buffer
within the limit, and a tie that drives a port keeps its own pins.

4. Sign-off and power
=====================

S9, the ``signoff run`` inside that ``make signoff`` (version 1.6d, with
``--record``), passed 28 checks, among them electrical, slack, clocks,
routing, LVS, power, IR and DRC with the kit's extra rules (3,670 s), and
failed one goal::

  FAIL  goals        6 of 7 items passed, 0 s
          fail hold_slack_ns: 0.021635 (at least 0.0546)
          note: clock_power_mw = 14.236, with no bound
  figures: die_area_um2=5.5067e+06 core_area_um2=5.2227e+06 cell_area_um2=1.4716e+06
    wire_length_um=4.8954e+06 power_mw=32.834 setup_slack_ns=0.090401 hold_slack_ns=0.021635
  SIGNOFF FAIL brx_top (not signed off): 28 passed; failed: goals

The following table sets S9's figures beside release 1.0's.

::

  Figure                      1.0 (R8)     R13 (S9)
  power_mw                     57.44        32.83
  clock_power_mw               38.80        14.24
  sequential_power_mw          13.25        13.26
  combinational_power_mw        4.34         4.29
  cell_area_um2            1,603,210    1,471,600
  die_area_um2             5,763,128    5,506,691
  utilization                 53.00%       53.01%
  wire_length_um           5,072,970    4,895,424
  setup_slack_ns              +0.088       +0.090
  hold_slack_ns               +0.055       +0.022
  placed cells (count_placed)  73,887       69,509
  register clock-pin slew, typical  138.51 ps  108.47 ps

The worst hold path runs from the control register file's gain registers
(``u_regs.g_gain[6].gain[6]``, ``ctrl_clk``) into their copy in the
crossing (``u_regs.u_ctrl_xing.cfg_gain[54]``, ``core_clk``) at the fast
corner. Sign-off reads the capture clock at 1.039 ns and the launch clock
at 0.800 ns, where the flow's own reading of the same path on its
extraction gives 0.97 and 0.78 ns and a slack of +0.07 ns, above the flow's
hold margin of 0.065 ns, so the repair did not touch it. The control tree
reaches its registers through three delay cells in front of its mux, which
the clock tree stage sized at the slow corner. The cause of the 0.05 ns
between the two readings on this path was not found this session; the
next step is a hold margin for the paths between the two clocks that
covers it, checked against sign-off.

5. Hold trial on R13's layout
=============================

On a copy of R13's routed layout (commit a781ab4, its ``limits`` database
and extraction), a script read the constraints with 0.10 ns of hold
uncertainty between ``ctrl_clk`` and ``core_clk`` both ways (0.05 ns above
the constraints'), repaired hold with the flow's margin of 0.065 ns clear
of the synchronizers (13 hold buffers), routed the changed nets again and
saved the layout. ``signoff run --only slack`` on it read::

  hold_slack_func_fast_1p32V_m40C_ns   0.053102   (S9: 0.021635)
  hold_slack_shift_fast_1p32V_m40C_ns  0.040138   (S9: 0.040138)
  setup_slack_ns                       0.090401   (S9: 0.090401)

The functional fast-corner hold rose to +0.053 ns and is still 1.5 ps
short of the goal, and the shift-mode figure is unchanged: its worst path
runs from lane 0's Gray write pointer into its synchronizer's first stage,
where the flow keeps hold buffers out by design, and the next from
``u_sync_corr.g_history[1]`` line 228 to line 239 at +0.053 ns, a scan
path inside the core that the flow's shift session had read above its
0.08 ns margin. Both readings lie 0.03 to 0.05 ns below the flow's at the
fast corner; that offset is the open cause.
