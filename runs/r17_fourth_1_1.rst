=====================================================
R17: fourth full run of the release 1.1 flow
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of f64b5de with
an empty build folder, at the Makefile's 12 threads, from 01:29. Beside
R16's flow (runs/r16_third_1_1.rst) it leaves the antenna diodes out of the
fanout count of the electrical repair on the routed layout. Up to the
``route`` stage it built the same layout as R16 (the same figures in every
stage report). No clone was brought forward between stages.

Stage times (s): synth 49, global_place 222, place 32, gates 25, cts 596,
groute 358, route 825, eco 965, eco2 827, limits 1,055, views 562. The
sign-off run S11 ran beside the views and the project's own scripts.

2. Stages
=========

::

  Stage     WNS (ns)  hold (ns)  notes
  cts        -0.070    +0.097    as R16; gate enables -0.070 ns (estimate)
  groute     +0.011    +0.100    as R16; no balance cell needed
  eco        +0.158    +0.067    486 diode pins off their nets for the
                                 electrical repair; no fanout violation
  eco2       +0.203    +0.079    558 diode pins off
  limits     +0.213    +0.079    no pin over a limit

The outline is 2,778.2 x 2,003.4 um with a core of 2,717.8 x 1,942.9 um.

3. Own scripts
==============

``make own-signoff`` passed (OWN SIGNOFF PASS)::

  CLOCK core.insertion PASS: 2.511 ns over 13137 registers against 2.7 ns
  CLOCK core.skew PASS: 0.552 ns (1.959 to 2.511 ns) against 0.6 ns
  CLOCK lane_clk0.skew PASS: 0.361 ns (0.973 to 1.334 ns) against 0.5 ns
  CLOCK lane_clk1.skew PASS: 0.371 ns (0.990 to 1.361 ns) against 0.5 ns
  CLOCK lane_clk2.skew PASS: 0.382 ns (1.037 to 1.419 ns) against 0.5 ns
  CLOCK lane_clk3.skew PASS: 0.454 ns (1.028 to 1.483 ns) against 0.5 ns
  CLOCK utilization PASS: 52.96% of the core against 53% within 1 point

Scan shift passed on 16 of 16 chains, the reset X check with 0 unknown
samples, the Gray report on every bus (write pointers 0.474 to 1.062 ns at
the slow corner) and the lane latency at 145.486 ns against 214.491 ns.

4. Cells and measurements
=========================

``make cell-count`` on R17's final layout::

  clock gates                           257         7927.1
  clock gate clones                    1486        45835.4
  clock tree buffers                    874        31574.2
  clock leaf and branch buffers        3309        29542.1
  clock tree delay cells                437         4040.7
  repair buffers                      10269        86819.0
  hold buffers                         1044        16404.0
  ties                                  778         5646.4
  antenna diodes                        579         3151.6
  cells without diodes, fill, macros    70364      1496430.0

``make measure`` (repair buffers by root net, routed wire by net class)::

  Repair buffers of 6_final.odb by root net: 10218 buffers, 85725.0 um2, 1758 nets
  SRAM output                     324      628     9104.7              0
  logic output                    892     5044    41010.9            537
  register output                 490     1351    12250.8            432
  reset                            51      221     1605.7             51
  test port                         1     2974    21752.8              1

  Routed wire of 6_final.odb by net class: 5020665 um
  SRAM pins                                 967 nets       227947 um    4.5%
  clock: branch outputs                     263 nets         8797 um    0.2%
  clock: gate outputs                      1743 nets        68982 um    1.4%
  clock: leaf outputs                      3046 nets       263834 um    5.3%
  clock: trunk, tree and delay cells       1322 nets       185682 um    3.7%
  other signals                           57986 nets      3690323 um   73.5%
  resets                                   2062 nets       180528 um    3.6%
  scan enable and test mode                2757 nets       351351 um    7.0%
  ties                                      778 nets        43221 um    0.9%

Against R14 the gate nets fell from 120,822 to 68,982 um of wire, since a
gate now drives two or three leaf buffers a short way apart, and the
``scan_en`` tree grew by 191 buffers for the 720 more gate ``SCE`` pins.

5. Power by group
=================

``make power-groups`` splits S11's per-instance power (36.88 mW) by the
cell kinds of the count above (mW)::

  Group                                   cells   internal  switching    leakage      total
  scan flops                              14325     12.782      0.466     0.0101     13.258
  clock tree buffers                        874      5.393      5.026     0.0010     10.420
  clock leaf and branch buffers            3309      1.473      2.432     0.0006      3.906
  clock gate clones                        1486      2.938      0.077     0.0006      3.016
  logic                                   37357      0.993      1.801     0.0046      2.799
  repair buffers (place)                   6069      0.161      0.972     0.0008      1.134
  macros                                      9      1.033      0.013     0.0033      1.049
  clock tree delay cells                    437      0.347      0.105     0.0001      0.452
  clock gates                               257      0.397      0.020     0.0001      0.417
  all                                    279542     25.661     11.194     0.0225     36.877

Against R14 (33.10 mW) the gate clones take 1.41 mW more and the tree
buffers 2.38 mW more, for the 20 fF gate load.

6. Sign-off
===========

S11, the ``signoff run --record`` inside that ``make signoff`` (version
1.6d), passed 28 checks, among them slack, clocks, electrical, routing,
LVS, power, IR and DRC with the kit's extra rules (3,972 s), and failed
the goals check::

  FAIL  goals        6 of 9 items passed, 0 s
          fail cell_area_um2: 1.4996e+06 (at most 1.475e+06)
          fail pending/hold_slack_ns: nothing fails under the pending row brx_top:goals:hold_slack_ns: remove the row
          fail pending/setup_slack_ns: nothing fails under the pending row brx_top:goals:setup_slack_ns: remove the row
  figures: die_area_um2=5.5659e+06 core_area_um2=5.2804e+06 cell_area_um2=1.4996e+06
    wire_length_um=4.9771e+06 power_mw=36.877 setup_slack_ns=0.21303 hold_slack_ns=0.074185
  SIGNOFF FAIL brx_top (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The two pending rows for the setup and hold goals (R14's misses) found
nothing to fail and were removed after the run; the cell area now stands
in tb/pending alone, and runs/signoff.csv holds S11's figures. Worst
slacks of S11's timing reports (ns)::

  func  slow  setup +0.2130  hold +0.2499
  func  typ   setup +2.1607  hold +0.1429
  func  fast  setup +2.9572  hold +0.0742
  shift slow  setup +18.930  hold +0.2454
  shift typ   setup +20.442  hold +0.1428
  shift fast  setup +21.240  hold +0.0742

The flow's own extraction read +0.213 ns setup and +0.079 ns hold on the
same layout, so its readings now follow sign-off's. ``clock_power_mw`` is
18.221, the worst register clock-pin slew at the typical corner 110.32 ps,
the static drop 0.104% on VDD and 0.147% on VSS.

The views check after S11 passed its 23 readings; the insertion ranges
that it read from the timing models are in doc/integration.rst,
section 11.

7. Release run
==============

``signoff run signoff/brx_top.toml --release`` ran on R17 in its clone,
brought from f64b5de to 1f8d5b9 (records, documents, measurement scripts,
tb/pending and runs/signoff.csv; no flow stage, constraint or RTL change),
in 3,241 s (runs/r17_release.txt). It passed 29 checks, the record of the
14 figures against runs/signoff.csv among them, and failed the goals check
on the open cell-area item alone, since a release allows no open item::

  FAIL  goals        6 of 7 items passed, 0 s
  SIGNOFF FAIL brx_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off.
