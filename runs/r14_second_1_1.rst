=====================================================
R14: second full run of the release 1.1 flow
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of b329a7d with
an empty build folder, at the Makefile's 12 threads, from 20:53. Beside
R13's flow it balances the leaves again after global routing, splits the
``test_mode`` loads among copies of its buffer, and keeps a tie that drives
a port to itself. Its stages took about 88 minutes (``groute`` 457 s with
the balance, ``eco`` 937 s, ``eco2`` 893 s), and sign-off run S10 followed.

2. Stages
=========

::

  Stage     WNS (ns)  hold (ns)  notes
  cts        +0.056    +0.091    core 1.919-2.440 ns, skew 0.521 (as R13)
  groute     -0.006    +0.100    balance: 240 core and 21 lane delay cells;
                                 core 1.933-2.609 before, 2.089-2.609 after
  eco        -0.667    +0.072    the first pass's new fanout buffers on the
                                 enable nets of u_sync_corr.g_history[6]'s
                                 clones, loads up to 865 um apart
  eco2       +0.112    +0.076    routed again: fixed
  limits     +0.112    +0.076    no pin over a limit; flow fanout count 0

The flow's fanout count now reads no net over eight, as sign-off's does:
the three nets of R13 are gone.

3. Own scripts
==============

``make own-signoff`` failed the clock report again::

  CLOCK core.insertion FAIL: 2.745 ns over 13137 registers against 2.7 ns
  CLOCK core.skew FAIL: 0.759 ns (1.987 to 2.745 ns) against 0.6 ns
  CLOCK lane_clk1.skew PASS: 0.427 ns (0.916 to 1.343 ns) against 0.5 ns
  CLOCK utilization PASS: 53.03% of the core against 53% within 1 point

Scan shift (16 of 16 chains), the reset X check (0 unknown samples), the
Gray report (0.889 ns delay, 0.162 ns skew at the slow corner) and the lane
latency (145.173 ns against 214.491 ns) passed.

The clock report takes the late arrival with sign-off's 5% derate, so its
figures are about 1.05 times the flow's estimates. Taken back by that
factor, R14's routed core lies at 1.892 to 2.614 ns, where the balance on
global-route parasitics had read 2.089 to 2.609 ns: the latest register
came out as predicted, and the earliest 0.2 ns earlier. The routed delays
of the gate, branch and leaf stages differ from any estimate before
routing by up to about 0.2 ns per leaf, and both ECO passes route every net
again, so a balance before routing cannot hold the core within 0.6 ns.
Release 1.0, whose leaves were single gates, went from 0.521 ns at the
tree to 0.557 ns routed. The causes to work on are the two weak stages
(``sg13g2_slgcp_1`` and the ``sg13g2_buf_2`` leaf at up to 45 and 40 fF on
lower-layer wire) and the balance's reading before the final routes; a
balance on the extracted routed layout, or smaller gate and leaf loads,
are the next attempts.

4. Cells and measurements
=========================

``make cell-count`` on R14's final layout::

  clock gates                           257         7927.1
  clock gate clones                     766        23627.1
  clock tree buffers                    753        28720.1
  clock leaf and branch buffers        3221        28959.6
  clock tree delay cells                395         3636.1
  repair buffers                       9904        85120.8
  hold buffers                         1082        17260.4
  ties                                  767         5566.6
  antenna diodes                        563         3064.5
  cells without diodes, fill, macros    69055      1469464.4

``make measure`` on R14 (``scripts/repair_roots.tcl``,
``scripts/hold_classes.tcl``, ``scripts/wire_classes.py``)::

  Repair buffers of 6_final.odb by root net: 9855 buffers, 84073.9 um2, 1691 nets
  SRAM output                     276      571     8271.8              0
  logic output                    872     5093    41727.6            518
  register output                 491     1193    10135.2            420
  reset                            51      215     1560.4             51
  test port                         1     2783    22378.8              1

  Routed wire of 6_final.odb by net class: 4934650 um
  SRAM pins                                 975 nets       223766 um    4.5%
  clock: branch outputs                     144 nets        17104 um    0.3%
  clock: gate outputs                      1023 nets       120822 um    2.4%
  clock: leaf outputs                      3077 nets       265184 um    5.4%
  clock: trunk, tree and delay cells       1159 nets       162926 um    3.3%
  other signals                           57776 nets      3620285 um   73.4%
  resets                                   2009 nets       182774 um    3.7%
  scan enable and test mode                2685 nets       298550 um    6.1%
  ties                                      767 nets        43240 um    0.9%

The hold buffers by the pins each chain reaches through up to six cells
and the clock groups of those pins and of its fan-in (``hold_classes.txt``,
first lines)::

  Hold buffers of /var/cache/brx/r14_build/flow/6_final.odb: 1082, chains by the pins they reach and their clock groups
    SRAM input and register data and scan data, within core_clk and ctrl_clk      2
    SRAM input and register data, within core_clk and ctrl_clk              8
    SRAM input and scan data, within core_clk and ctrl_clk                  1
    SRAM input, within core_clk and ctrl_clk                               60
    register data and scan data, within core_clk and ctrl_clk              90
    register data and scan data, within lane_clk0                           6
    register data and scan data, within lane_clk1                           8
    register data and scan data, within lane_clk2                           2
    register data and scan data, within lane_clk3                           3
    register data, across core_clk and ctrl_clk and lane_clk0               6
    register data, across core_clk and ctrl_clk and lane_clk1               6
    register data, across core_clk and ctrl_clk and lane_clk3               1
    register data, within core_clk and ctrl_clk                           178
    register data, within lane_clk0                                        43
    register data, within lane_clk1                                        43
    register data, within lane_clk2                                        45
    register data, within lane_clk3                                        40
    scan data, within core_clk and ctrl_clk                               502
    scan data, within lane_clk0                                             1
    scan data, within lane_clk1                                             3
    scan data, within lane_clk2                                             1
    scan data, within lane_clk3                                             2
  Chains between clock groups (exempt from hold by the crossing constraints): 13

Most chains sit on scan paths (``SCD``) and on data paths within one clock
group, and none in front of a synchronizer's first stage, which the flow
keeps clear by design. Thirteen chains reach registers of both the core
group and a lane clock within twelve cells back and six on; whether each lies
on a path that the crossing constraints exempt from hold, or on a lane path
that only passes near a crossing, was not traced this session.

5. Balance on the routed layout
===============================

A third attempt at the core skew ran on a copy of R14's routed layout
(commit 32f8d3b's flow procedures): with the final extraction read, the
leaf balance took a window of 0.40 ns below the latest register (2.745 ns
with the constraints' derates), put 1,582 delay cells in front of the
early leaves in one round, made them legal, routed the changed nets and
saved the layout. The project's clock report, extracting that layout
afresh, read::

  CLOCK core.insertion FAIL: 2.745 ns over 13137 registers against 2.7 ns
  CLOCK core.skew FAIL: 0.759 ns (1.986 to 2.745 ns) against 0.6 ns

The earliest register did not move, although the cells are in the
database; why the balance missed the earliest leaves was not found. The
attempt would also have added about 15,000 um2 of cells, over the area
goal, so it is not a fix as it stands. With R13 and R14 this is the third
attempt that missed the skew, and the clock report stays in tb/pending.

6. Sign-off
===========

S10, the ``signoff run --record`` inside that ``make signoff`` (version
1.6d), passed 28 checks, among them electrical, slack, clocks, routing,
LVS, power, IR (0.118%, 1.42 mV) and DRC with the kit's extra rules
(4,085 s), and failed two goals::

  FAIL  goals        5 of 7 items passed, 0 s
          fail setup_slack_ns: 0.076509 (at least 0.088)
          fail hold_slack_ns: 0.040493 (at least 0.0546)
  figures: die_area_um2=5.5067e+06 core_area_um2=5.2227e+06 cell_area_um2=1.4725e+06
    wire_length_um=4.8922e+06 power_mw=33.099 setup_slack_ns=0.076509 hold_slack_ns=0.040493
  SIGNOFF FAIL brx_top (not signed off): 28 passed; failed: goals

``clock_power_mw`` is 14.51 and the worst register clock-pin slew at the
typical corner 106.18 ps. runs/signoff.csv holds the figures that S10
recorded. Its timing reports give these worst slacks::

  func  slow  setup +0.0765  hold +0.2031
  func  typ   setup +2.5621  hold +0.1277
  func  fast  setup +3.1619  hold +0.0405   u_regs.g_gain[2].gain[7] -> u_regs.u_ctrl_xing.cfg_gain[23]
  shift slow  setup +19.559  hold +0.2031
  shift fast  setup +21.522  hold +0.0409

so the setup and hold goals (+0.088 and +0.0546 ns) are missed, where the
flow's own extraction read +0.112 and +0.076 ns. Its per-instance power
sums to 33.10 mW. ``make power-groups`` splits it by the cell kinds of
``make cell-count``, against release 1.0's groups of runs/r11_measure_1_0.rst
(clock tree buffers 27.73 mW, gates and clones 8.52, leaf buffers 2.42,
registers 13.25, delay cells 0.11, all 57.44)::

  Group                                   cells   internal  switching    leakage      total
  scan flops                              14325     12.780      0.470     0.0101     13.260
  clock tree buffers                        753      4.355      3.684     0.0009      8.040
  clock leaf and branch buffers            3221      1.338      2.612     0.0006      3.951
  logic                                   37357      0.994      1.814     0.0046      2.812
  clock gate clones                         766      1.512      0.091     0.0003      1.603
  repair buffers (place)                   8579      0.158      0.894     0.0011      1.053
  macros                                      9      1.033      0.012     0.0033      1.049
  clock tree delay cells                    395      0.368      0.105     0.0001      0.473
  clock gates                               257      0.397      0.036     0.0001      0.433
  repair buffers (wire)                     765      0.053      0.109     0.0003      0.162
  repair buffers (fanout)                   415      0.011      0.100     0.0000      0.112
  hold buffers (hold)                      1082      0.051      0.020     0.0004      0.072
  repair buffers (eco)                       38      0.007      0.013     0.0000      0.020
  repair buffers (load_slew)                 59      0.006      0.011     0.0000      0.017
  repair buffers (rebuffer)                  32      0.009      0.007     0.0000      0.016
  port buffers (input)                      136      0.010      0.005     0.0000      0.015
  repair buffers (max_cap)                    5      0.002      0.006     0.0000      0.008
  repair buffers (limits)                    11      0.001      0.003     0.0000      0.003
  port buffers (output)                      90      0.000      0.000     0.0000      0.000
  ties                                      767      0.000      0.000     0.0000      0.000
  antenna diodes                            563     -0.000      0.000     0.0000      0.000
  port buffers (test)                         2      0.000      0.000     0.0000      0.000
  fill                                   205783      0.000      0.000     0.0000      0.000
  all                                    275410     23.084      9.992     0.0221     33.099

The clock network (tree, gates, clones, leaf, branch and delay cells)
takes 14.50 mW against 38.78 mW; the registers' own clock pins are
unchanged at 13.26 mW.


The views were rebuilt inside the same ``make signoff`` and read against
R14 and S10 by ``scripts/check_views.tcl``: 23 readings passed and none
failed, among them::

  VIEWS lef.size PASS: 2764.32 by 1992.06 um against the die's 2764.32 by 1992.06 um
  VIEWS lef.pins PASS: 240 signal pins against 240 in the layout; missing: ; extra:
  VIEWS file.brx_top.v PASS: 69627 instances against 69627 in the layout without fill
  PASS check_views

``make signoff`` ended with exit status 1 (157 minutes), from the own
clock report and S10's goals.
