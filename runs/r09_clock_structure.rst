..
   ---------------------------------------------------------------------------
   r09_clock_structure.rst : gated clock structure, layouts R5 and R6
   ---------------------------------------------------------------------------

==============================================
R09 Gated clock structure, layouts R5 and R6
==============================================

Runs R5 and R6 took the gated RTL of R08 through the flow. Both clone every
clock gate per placed cluster of its registers and build the core tree from
a trunk to the centre of the register mass (specification sections 4.1 and
4.2). R5 missed the clock tree targets at the clock tree stage, and R6,
with a different leaf structure and clock layers, met them and was routed.
Figures at the clock tree stage use placement parasitics, so they are
estimates.

Three structures
================

R4 (the last layout before the gating) gated 41% of the flops with 72
gates. Each correlator history gate drove about 616 registers through five
levels of its own tree, and the core was balanced to those branches with
delay cells. The three attempts recorded for R4 (R1 and R2 balance, R3
trim and rebalance on extracted arrivals, a gate buffer trial) all balanced
by delay cells.

R5 gated 84% of the flops with 257 gates and cloned each gate per cluster of
up to 32 registers within 100 um, every clone driving up to four
``sg13g2_buf_4`` leaf buffers of eight registers (2,115 gates, 2,249 leaf
buffers). The tree builder ran below a ``sg13g2_buf_16`` trunk with clock
wires estimated at 2.49 ohm/um, the platform's value. The clock tree stage
reported::

  core: plain 1.709 to 2.387 ns, gated 2.255 to 3.111 ns
  core leaves: 2328 delay cells
  core and ctrl   13137   2.601   2.694   3.187   0.585   (after repair)

Cause: a gated register saw a gate and a leaf buffer where an ungated one
saw one leaf buffer, and the tree builder gave the 2,115 gates a tree as
deep as the registers' own, so the gated registers came late and the leaf
balance padded the rest again. The upper tree took 1.65 to 1.93 ns, with
single wires up to 744 um at 0.5 ns a stage. R4's routed layout showed why:
the router had put the non-leaf clock nets 25% on Metal2, 45% on Metal3,
16% on Metal4 and 14% on Metal5, while the tree builder spaced its buffers
for Metal4 and the estimates took every clock wire at Metal2's resistance.
R5 was not judged ready for routing. Its global route had been started
beside the clock report and was stopped after it.

R6 takes three fixes from that reading:

- Every core and control register hangs on exactly one leaf driver: a gate
  clone, or ``sg13g2_buf_1`` for an ungated register, whose output stage is
  the gate's (about 132 ps of slew at 30 fF at the typical corner). Each
  cluster holds at most eight registers and 30 fF. The tree builder takes
  gates and leaf buffers alike as its sinks.
- The trunk and upper tree are routed on Metal4 and Metal5, and the
  estimates take their mean resistance (0.66 ohm/um).
- The outline is sized for 26% growth from the scan netlist, as R5
  measured 24.8% through global route.

The clock tree stage of R6 reported::

  core trunk to (1464.7, 1013.0) um, 3860 loads
  core: plain 1.711 to 2.247 ns, gated 1.657 to 2.324 ns
  core leaves: 209 delay cells
  control: 0.883 to 1.042 ns against core 1.805 to 2.324 ns, shift 1.102 ns
  control root: 3 delay cells
  core and ctrl   13137   1.816   2.031   2.343   0.527   (after repair)
  clock gate enables: 3429 pins, worst setup slack 0.098 ns (slow)

The following table gives the figures of the three structures at the clock
tree stage, slow corner.

.. list-table:: Clock tree stage
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R4
     - R5
     - R6
   * - Core and control insertion (ns)
     - 2.868 to 3.836
     - 2.601 to 3.187
     - 1.816 to 2.343
   * - Core and control skew (ns)
     - 0.968
     - 0.585
     - 0.527
   * - Setup WNS, hold (ns)
     - +0.030, +0.076
     - -0.019, +0.093
     - +0.098, +0.094
   * - Clock gates (originals, clones)
     - 72, 0
     - 257, 1,858
     - 257, 3,172
   * - Trunk buffers
     - 0
     - 3
     - 3
   * - Tree buffers (leaf buffers included)
     - 2,808 (routed)
     - 2,716 and 789
     - 1,206 and 593
   * - Delay cells in the trees
     - 4,589 (routed)
     - 2,388
     - 247
   * - Cell area (um2), utilization
     - 1,659,730, 53.68%
     - 1,576,525, 53.93%
     - 1,562,648, 52.26%

The budget of R6's latest registers at the clock tree stage splits as
follows (``cts_budget_final.txt``)::

  register                 trunk   upper    gate    leaf   total
  latest plain             0.473   1.572   0.000   0.222   2.267
  latest gated             0.473   1.569   0.301   0.000   2.343

Routing and repair of R6
========================

R6 ran on commit 9e169cc through its first repair on the routed layout, and
its second repair on e0d0f31, which changed only the repair stage. The
stage reports in ``build/flow`` give the following figures. Setup is the
slow corner with ``scan_en`` held low and hold the fast corner. Placement,
clock tree and global route figures are estimates; the repair figures are
extracted with the RC taken 1.11 and 0.89 times the rules' values.

.. list-table:: Stages of R6
   :header-rows: 1
   :widths: 14 10 14 10 12 12 14 14

   * - Stage
     - Time (s)
     - WNS / TNS (ns)
     - Hold (ns)
     - Slew, cap. pins
     - Cells
     - Cell area (um2)
     - Utilization
   * - ``place``
     - 30
     - +0.160 / 0
     -
     -
     - 65,409
     - 1,383,368
     - 48.98%
   * - ``cts``
     - 458
     - +0.098 / 0
     - +0.094
     -
     - 72,468
     - 1,562,648
     - 52.26%
   * - ``groute``
     - 184
     - +0.088 / 0
     - +0.100
     -
     - 72,618
     - 1,565,524
     - 52.31%
   * - ``route``
     - 814
     - +0.124 / 0
     - +0.024
     -
     - 72,618
     - 1,565,524
     - 52.31%
   * - ``eco``, extracted before
     - 
     - -0.539
     - +0.019
     - 39, 2
     - 72,627
     -
     -
   * - ``eco``, extracted after
     - 951
     - -0.727 / -16.299
     - +0.068
     - 9, 2
     - 72,863
     - 1,568,411
     - 52.36%
   * - ``eco2``, extracted after
     - 1,292
     - +0.072 / 0
     - +0.082
     - 16, 3
     - 72,898
     - 1,568,881
     - 52.37%

Global routing ended with no overflow, and no stage left a router DRC
marker. The route stage's antenna rounds left no violation on R6. On R5 the
same stage had kept one net over the rule after three rounds, and the stage
now passes any such net to the repair stages, which route every net again
with antenna rounds of their own.

The first repair on the extracted layout (``eco``) repaired 371 nets and
read +0.176 ns on its own view, whose new nets had no parasitics, and its
route came out at -0.727 ns over 74 endpoints. The worst path ran from a
CORDIC stage register through ``sg13g2_nand2_1`` and ``sg13g2_buf_1`` cells
driving 0.07 to 0.19 pF at 0.6 to 1.2 ns of slew into the fetch request
register::

  u_burst_demod.u_cordic.stage_z[112]$_DFF_PN0_/CLK      1.92
  _143460_/Y (sg13g2_nand2_1, 0.13 pF, slew 1.17)        4.40
  fanout35599/X (sg13g2_buf_1, 0.19 pF, slew 1.19)       7.66
  u_burst_demod.u_fetch.rd_req[6]$_DFF_PN0_/D            10.77
  slack (VIOLATED)                                       -0.73

SRAM data inputs of rings 4 and 5 were over their 0.6 ns slew limit by up to
1.56 ns. The layout was therefore repaired a second time by the same script
(``eco2``, e0d0f31), as the flow up to R4 had done, which
brought setup to +0.072 ns. Its route left one net over the antenna rule
(``u_frame_asm.u_stage_gate.u_cell_clone_7/GATE``), so the stage stopped on
its own check after writing ``5_3_eco.odb``. The final database, netlist,
DEF and GDS were written from it by the ``finish`` and ``gds`` steps run by
hand (the Makefile's commands), and 16 slew and 3 capacitance pins were left
over their limits in the flow's own reading. Both are open (below).

The clock stages had given 597 new buffers an output net of their own name,
which Icarus rejects in the netlist. The final database's nets were renamed
with the suffix ``_net`` (the names the clock stages now give,
commit 13062d4), and the netlist and DEF were written again from it. The
GDS, whose shapes do not depend on net names, was kept.

Placed cells by kind
====================

``make cell-count`` on the final databases of R4 and R6 counts the following
cells. Fill, the macros and the antenna diodes are counted apart.

.. list-table:: Placed cells by kind
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - R4
     - R6
     - R6 area (um2)
   * - Logic
     - 46,556
     - 37,357
     - 355,483
   * - Scan flops
     - 14,324
     - 14,325
     - 909,728
   * - Clock gates, clones
     - 72, 0
     - 257, 3,172
     - 105,767
   * - Clock tree buffers (trunk included)
     - 2,808
     - 1,210
     - 54,849
   * - Clock leaf buffers
     - 0
     - 593
     - 4,304
   * - Clock tree delay cells
     - 4,589
     - 246
     - 2,263
   * - Repair buffers
     - 11,022
     - 10,891
     - 92,560
   * - Hold buffers
     - 2,918
     - 892
     - 13,577
   * - Port buffers
     - 227
     - 227
     - 3,295
   * - Ties
     - 3,727
     - 3,728
     - 27,056
   * - Placed cells
     - 86,243
     - 72,898
     - 1,568,881
   * - Antenna diodes
     - 621
     - 561
     - 3,054

Sign-off's ``synth_cells`` counts every cell of the synthesized netlist
(``files.synth``) but the macros, and its size check holds ``logic_cells``,
the same netlist without buffers and ties, to 1.5 times the planned cells.
R4's netlist carried ABC's 64,176 buffers (``synth_cells`` 125,148), which
the floorplan removed before placement. They are now removed at synthesis
(R08), and ``synth_cells`` is 51,941 in S6.

Each remaining kind serves the function. The logic shrank by the enable
multiplexers that the gates replaced. The delay cells fell from 4,589 to 246
with the clock structure, and the hold buffers from 2,918 to 892 with the
better balanced tree. The ties are one for each tied pin, mostly the reset
pins of registers without a reset (the lane buffer entries and the record
buffer entries), which the floorplan's tie repair gives a cell each. Sharing
a tie among up to eight neighbouring pins would remove about 3,000 cells
(about 20,000 um2); that was not tried.

Sign-off run S6 on R6
=====================

``signoff run`` was made on R6 in four parts side by side, each with its
own ``--out``, because a whole run takes about 100 minutes: the function
checks (``s6_function``: lock, design, bench, coverage, mutants, size), the
logic checks on the final netlist (``s6_logic``: gatesim, equiv, rtl,
structure, crossings, lvs, goals, record), the layout and timing checks
(``s6_layout``), and DRC (``s6_drc``). Crossings failed in ``s6_logic`` on
the binary write pointer's top bit, which synthesis merges with the Gray
pointer's and which the configuration did not list; with it listed
(commit 18fc670) a run of the check alone passed (``s6_crossings``). The
goals and the record need the figures of a whole run and could not be
judged in ``s6_logic``. The goals passed in a short run of their own with
the bench and placement checks (``s6_goals``). The record was not judged,
and runs/signoff.csv still holds R4's figures. The verdict lines, failed
items and figures of the parts are in ``r09_signoff_s6.txt``. The main figures against S4 are these.

.. list-table:: S4 on R4 against S6 on R6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S4
     - S6
   * - Setup, functional, slow (ns)
     - +0.161
     - +0.032
   * - Hold, functional, fast (ns)
     - +0.036 (flow)
     - +0.058
   * - Hold, shift, fast and typical (ns)
     - -0.041, -0.006
     - +0.058, +0.160
   * - Slew and capacitance pins over
     - 0, 1
     - 16, 3
   * - Register clock pins over 150 ps (typical)
     - 2
     - 40
   * - Antenna nets over the rule
     - 0
     - 1
   * - Power, workload (mW)
     - 92.94
     - 51.38 (clock 32.80)
   * - Static IR drop
     - 0.169%
     - 0.089% (1.065 mV)
   * - Die area (um2), utilization
     - 5,800,220, 54.51%
     - 5,763,128, 52.43%
   * - ``synth_cells``
     - 125,148
     - 51,941

The project's own scripts on R6 (``make own-signoff``,
``r09_own_signoff_r6.txt``) passed the reset X check, all 16 scan chains,
the clock report (core and control insertion 2.319 ns against 2.7, skew
0.481 ns against 0.6, lanes 1.310 to 1.444 ns and 0.414 to 0.448 ns of
skew, utilization 52.43%) and the lane latency (144.865 ns against
214.5 ns). The Gray report measured every bus within 1.297 ns of delay and
0.144 ns of skew at the slow corner and 0.508 and 0.045 ns at the fast
corner, but failed lane 3's read pointer bit 2, which passes ``hold35801``,
a delay cell that the functional hold repair put in front of the bit's
synchronizer. ``make check-views`` on R6's views passed the LEF, the
Liberty of each corner and the SDC readings against S6's layout part and
the netlist against the layout without fill. Its GDS reading needs the
report of the part that read the GDS, and it failed against the layout
part; the GDS's SHA-256 (607eca0dde30...) was compared with ``s6_drc``'s
report by hand and is equal. The DRC part read the GDS written before the
net names were changed, which the renaming does not alter.

Open items and the next run
===========================

- Electrical: the repair stages buffer against the extracted layout and
  then route again, and the route lengthens a few nets beyond their limits.
  The next run repairs the limits of the routed result once more without a
  full reroute of every net, or holds the changed nets' guides.
- Antenna: the same route left one net over the rule after its rounds.
- Clock pin slew: the leaf clusters' 30 fF estimate is low for routed leaf
  nets; 25 fF leaves the margin.
- Gray report: the functional hold repair must keep delay cells off the
  synchronizer inputs, as the shift-mode repair does.
- Ties: one for each tied pin (3,728); sharing is not tried.

The clock tree targets that R4 missed are met on R6 by the structure, with
246 delay cells in the trees against 4,589.

Layout pictures
===============

``runs/layout_place.png`` shows R6's final cells by unit
(``make picture CHECK_DB=build/flow/6_final.odb``), and
``runs/layout_route.png`` the routed GDS. The placement picture uses the
colours of the following key. Macros are dark grey with their pin-edge
keep-outs in light grey, and cells of no unit (buffers, clock tree cells,
ties) are mid grey.

.. list-table:: Key of the placement picture
   :header-rows: 1
   :widths: 30 70

   * - Colour
     - Cells
   * - Orange
     - Lane receivers (``g_lane``)
   * - Yellow
     - Lane aligner and sample writer
   * - Sky blue
     - Ring ports (``g_ring``)
   * - Green
     - Sync correlator
   * - Vermilion
     - Burst demodulator
   * - Pink
     - Frame assembler, decoders and output queue
   * - Blue
     - Register file
