=======================================================
R15: corner parasitics and gate loads, trial on R14
=======================================================

1. Sign-off's parasitics against the flow's
===========================================

R14's sign-off run S10 read the worst hold slack at the fast corner as
+0.0405 ns and the worst setup slack at the slow corner as +0.0765 ns, where
the flow's own extraction of the same layout had read +0.076 and +0.112 ns.
To find whether the timing or the parasitics differ, one OpenROAD session
per case read R14's final layout (``layout/final.odb`` of S10), the one
corner's libraries, the functional SDC as sign-off reads it (its
``sdc.tcl`` helper, clocks propagated, on-chip variation) and either SPEF:

::

  SPEF                                   fast corner hold   slow corner setup
  sign-off (parasitics/CORNER.spef)          +0.0405             +0.0765
  flow (6_final.CORNER.spef)                 +0.0586             +0.1117

Both worst paths are the same (hold into ``u_regs.u_ctrl_xing.cfg_gain``,
as in S10), so the constraints are read alike and the parasitics differ.
The headers of the two sets of files give the cause: sign-off writes
``*C_UNIT 1.12 PF`` (slow) and ``*C_UNIT 0.88 PF`` (fast) with
``*R_UNIT 1 OHM``, so it scales only the capacitance; the flow scaled
resistance and capacitance alike by 1.11 and 0.89. Both extract with the
same rules file and the technology's cut resistances. The flow's
resistance was thus 11% low at the fast corner and 11% high at the slow
one. Commit 7183755 takes each corner's factors from one table,
``corner_rc`` in flow/settings.tcl (1.00 and 1.12 slow, 1.00 and 0.88
fast), for the estimates, the extraction, the views and the project's
reports.

The project's clock report on R14's layout with sign-off's slow SPEF read
a core skew of 0.752 ns and an insertion of 2.738 ns, against 0.759 and
2.745 ns with the flow's: the skew miss does not come from the scaling.

2. Where R14's core skew comes from
===================================

A one-corner session on R14's layout (slow corner, sign-off's SPEF, the
functional SDC) wrote each core and control register's late clock arrival
and the arrival at the output of each cell above it (a scratch script, not
kept). Of the 13,137 registers, 10,061 hang on a leaf buffer below a gate
below a ``sg13g2_buf_8`` sink cluster. Over those:

::

  part                                  earliest   mean   latest  (ns)
  tree, at the sink cluster's output      1.667    1.752   1.940
  gate stage (sg13g2_slgcp_1)             0.146    0.279   0.502
  leaf stage (sg13g2_buf_2)               0.127    0.250   0.368
  register, routed                        2.068    2.283   2.739

The gate stage grew with the leaf buffers it drives (one: 0.14 to
0.21 ns; two: 0.16 to 0.40 ns; three: 0.20 to 0.50 ns) and with their
wire: the gate's delay rises by 4.6 ps a femtofarad at the slow corner,
so 0.50 ns means about 70 fF, where the estimate held it within 45 fF. The
leaf stage follows the gate's output slew. 533 gates took more than
0.25 ns. The earliest registers were the control registers (1.986 to
2.273 ns), since the global-route balance raised the core's early leaves
and left the control tree where the tree stage had put it.

3. Trial
========

A copy of main at 7183755 with ``gate_max_load`` 0.020 pF ran ``gates``
to ``route`` on R14's placement (``make -o place route``, seven threads),
so the floorplan and placement are R14's; a second copy with
``sg13g2_buf_4`` leaf buffers as well was stopped at the tree stage to free
the cores. The trial's ``gates.txt``:

::

  clock gates                             257     1742
  gate leaf buffers                         0     2632
  plain leaf buffers                        0      445
  branch buffers                            0      268
  largest gate load, estimate (fF)                21.2

At the tree stage (placement parasitics) the core and control registers
lay at 1.911 to 2.429 ns (R14: 1.919 to 2.440 ns). ``make cell-count`` on
the tree stage's database read 1,485 gate clones (R14: 766), 852 tree
buffers (740) and 1,471,330 um2 of cells without diodes, fill and macros
(1,443,990): 27,340 um2 more. The global-route balance read the core at
2.004 to 2.651 ns before and 2.131 to 2.651 ns after its 386 delay cells.
After detailed routing the flow read a WNS of -0.149 ns (13 endpoints)
and hold -0.054 ns on global-route parasitics, which the repair stages
would take on; they were not run.

The project's clock report on the routed trial (``5_route.odb``,
extracted with the new corner factors):

::

  CLOCK core.insertion FAIL: 2.735 ns over 13137 registers against 2.7 ns
  CLOCK core.skew FAIL: 0.737 ns (1.998 to 2.735 ns) against 0.6 ns
  CLOCK utilization PASS: 53.47% of the core against 53% within 1 point

The same breakdown as in section 2:

::

  part                                  earliest   mean   latest  (ns)
  tree, at the sink cluster's output      1.700    1.835   2.283
  gate stage (sg13g2_slgcp_1)             0.138    0.202   0.286
  leaf stage (sg13g2_buf_2)               0.109    0.205   0.291

The gate and leaf stages came out as planned (at most 0.29 ns each), but
the tree's spread at the sink clusters grew from 0.27 to 0.58 ns. All of
the 250 latest registers hang below two upper-tree buffers that the tree
builder gave loads far apart: ``clkbuf_6_19__f_core_clk_upper_0_net`` at
(828, 764) um drives sink clusters from (721, 1444) to (869, 639) um and a
gate at (1100, 1164) um, and its sink cluster ``clkbuf_leaf_53`` at
(721, 1444) um arrives at 2.257 ns, 0.40 ns after that buffer's output.
With the gate load of 20 fF the gate stage no longer sets the skew; the
tree builder's topology over the added sinks does. This is the fourth
attempt at the core skew that missed it.

4. Group buffers, trial on R16's placement
==========================================

The gate load of 20 fF costs about 27,000 um2 of gate clones and tree
buffers, which takes the cell area past release 1.1's goal of
1,475,000 um2. A second structure was tried on a copy of R16's placement
(``make -o place route``, six threads): each gate, and each branch buffer,
drives one ``sg13g2_buf_8`` beside it, which drives up to eight leaf
buffers within 80 fF, so that the gate sees a single short load and far
fewer gate clones are needed. Its ``gates`` stage made 706 gates and
clones (R16: 1,743) and 95 branch buffers (268), and ``make cell-count`` on
its tree stage read 1,449,265 um2 (R16: 1,472,083), 22,818 um2 less. The
tree stage's estimate put the core and control registers at 2.009 to
2.529 ns (R16: 1.978 to 2.509 ns), but global-route parasitics read them
at 2.040 to 2.783 ns, and the balance put 1,272 delay cells in front of
the early leaves (R16: 2.462 ns latest, no cell). A latest register of
2.78 ns before derate misses the insertion limit of 2.7 ns, and the delay
cells would take back half of the area saved, so the trial was stopped at
global routing; why its late registers came out 0.25 ns later on
global-route parasitics than on the placement estimate was then traced on
its tree-stage database: one session routed it globally and wrote each
register's arrival and the arrivals above it on global-route parasitics.
Over the 10,031 registers below a leaf, a group buffer, a gate and a sink
cluster (ns):

::

  part                                  earliest   mean   latest
  tree, at the last sg13g2_buf_16         1.549    1.649   1.980
  sink cluster (sg13g2_buf_8)             0.113    0.139   0.246
  gate stage (sg13g2_slgcp_1)             0.169    0.188   0.214
  group buffer (sg13g2_buf_8)             0.126    0.158   0.189
  leaf stage (sg13g2_buf_2)               0.104    0.196   0.256

The stages below the tree came out as planned, the gate's within 45 ps,
but they add a stage (about 0.16 ns at the mean), and the tree builder's
upper tree over the 750 or so sinks spread by 0.43 ns at its last level
(R16, with about 1,950 sinks: 0.35 ns at the sink clusters' outputs). The
group buffers thus move the spread from the gates to the upper tree, which
the flow does not control. A copy with 120 fF a group (611 gates and
clones) was stopped at the tree stage with it.

5. What followed
================

Commit 76afb79 keeps the gate load of 20 fF, since it takes the gate and
leaf stages within their budget, and raises the outline's growth to 0.178
for the added cells. Commit 446d317 balances the control registers with
the core's after global routing. Run R16 builds both from a clean clone.
