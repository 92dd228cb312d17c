=====================================================
R16: third full run of the release 1.1 flow
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 446d317 with
an empty build folder, at the Makefile's 12 threads, from 00:08. Beside
R14's flow it scales the corner parasitics as sign-off does (capacitance
1.12 and 0.88, resistance as extracted), drives each gate within 20 fF
instead of 45 fF, grows the outline by 0.178 instead of 0.155, and balances
the control registers with the core ones after global routing
(runs/r15_gate_load_trial.rst). The run was stopped when its sign-off run
had just started, because the routed layout missed setup by 1.41 ns
(section 3); no sign-off figure of R16 exists.

Stage times (s): synth 67, global_place 225, place 41, gates 33, cts 597,
groute 383, route 818, eco 1,078, eco2 843, limits 1,111.

2. Stages
=========

::

  Stage     WNS (ns)  hold (ns)  notes
  cts        -0.070    +0.097    core and control 1.978-2.509 ns, skew 0.531;
                                 gate enables -0.070 ns (slow, estimate)
  groute     +0.011    +0.100    balance: no delay cell; core and control
                                 1.978-2.462 ns
  eco        -2.103    +0.077    fanout buffers on diode-loaded nets
  eco2       -1.417    +0.077    routed again; 127 endpoints
  limits     -1.411    +0.076    no pin over a limit

``gates.txt``: 1,743 gates and clones, 2,632 gate leaf buffers, 445 plain
leaf buffers, 268 branch buffers. The outline is 2,778.2 x 2,003.4 um
(5,565,846 um2) with a core of 2,717.8 x 1,942.9 um.

3. Setup after the repair on the routed layout
==============================================

The first ``eco`` pass read -0.323 ns before its repair, and its setup
repair ended at +0.173 ns by its own reading. Its electrical repair then
reported 47 fanout violations and put 89 buffers into 68 nets, and after
the route the pass read -2.103 ns. A one-corner session on ``5_3_eco.odb``
with the pass's slow SPEF gave the worst path::

  u_sync_corr.corr_chan[1] -> _155192_ (inv) -> _155213_ (nor2)
    -> place24404 (buf_8) -> fanout30512 (buf_2)
    -> fanout30556, fanout30555, fanout30554, fanout30553 (buf_1, 0.39 to 1.19 ns each)
    -> place24403, place24402, place24400 (buf_1) -> ... -> u_sync_corr.tap[14]/D
  slack -1.4175 ns

A count on ``5_route.odb`` found no net over eight loads without its
antenna diodes, and 49 nets over eight only with them (``net24403``: eight
loads and three diodes). Sign-off counts a diode as capacitance and not as
fanout, but ``repair_design`` counts it as a load, so the pass buffered
nets that needed no buffer, with chains of ``sg13g2_buf_1`` on long select
nets. The second pass's repair read +0.171 ns and could not undo the
chains. Commit f64b5de takes the diodes' signal pins off their nets for
that repair and puts them back after it; on R16's routed layout the repair
then found no fanout violation (17 slew and one capacitance violation, 15
buffers). Run R17 carries the fix.

4. Clock report
===============

The project's clock report on R16's layouts (extracted with the new corner
factors)::

  5_route.odb   core insertion 2.549 ns, skew 0.583 ns (1.966 to 2.549 ns)
  6_final.odb   core insertion 2.521 ns, skew 0.552 ns (1.969 to 2.521 ns)
                lane skew 0.362, 0.370, 0.382, 0.457 ns; utilization 52.98%

Core and control now pass the 0.6 ns limit, and 0.552 ns is within
release 1.0's 0.557 ns. Lane 3's 0.457 ns is 7 ps over 1.0's 0.450 ns,
within the limit of 0.5 ns. The routed breakdown of ``5_route.odb`` (as in
runs/r15_gate_load_trial.rst, section 2) over the 9,866 registers below a
gate and a sink cluster:

::

  part                                  earliest   mean   latest  (ns)
  tree, at the sink cluster's output      1.718    1.841   2.067
  gate stage (sg13g2_slgcp_1)             0.141    0.200   0.289
  leaf stage (sg13g2_buf_2)               0.110    0.203   0.283

and the control registers lay at 2.133 to 2.318 ns, inside the core's
range, since the global-route balance now takes them with the core.

5. Cells
========

``make cell-count`` on R16's final layout::

  clock gates                           257         7927.1
  clock gate clones                    1486        45835.4
  clock tree buffers                    874        31574.2
  clock leaf and branch buffers        3309        29542.1
  clock tree delay cells                437         4040.7
  repair buffers                      10357        87677.3
  hold buffers                         1045        16420.3
  ties                                  778         5646.4
  antenna diodes                        608         3309.5
  cells without diodes, fill, macros    70455      1497362.6

With its diodes the cell area is about 1,500,700 um2, 28,000 um2 over
R14's and over release 1.1's goal of 1,475,000 um2: the gate clones and
tree buffers for the gate load of 20 fF (R15 measured 27,340 um2 of them
at the tree stage). Two buffers that the last electrical repair named
``max_lengthN`` were of no kind known to the count; the count, the power
groups and the repair-roots script now take them as repair buffers.
