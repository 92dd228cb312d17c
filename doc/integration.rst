..
   ---------------------------------------------------------------------------
   integration.rst : notes for integrating brx_top into the SoC
   ---------------------------------------------------------------------------

=================================
Laramie-BRX integration notes
=================================

``brx_top`` is the receive baseband of the SoC, delivered as one flat hard
block on IHP SG13G2. It takes four converter lanes on the west edge, has its
register slave and clocks on the north edge and its record stream on the east
edge, and is supplied through vertical TopMetal1 straps that the SoC's
TopMetal2 grid crosses. The block is not signed off. Every figure below names
the layout that it comes from, routed layout R4 with sign-off run S4
(runs/runs.rst), and the final run's figures replace them.

1. Hand-off views
=================

``make views`` writes every view into ``build/views/`` from the final routed
database (``build/flow/6_final.odb``). The Liberty and SPEF are written in one
OpenROAD session for each corner, so that no view takes another corner's
delays. None of the views is committed. The views are listed in the following
table with what each was read against on R4.

.. list-table:: Views and their readings on R4
   :header-rows: 1
   :widths: 16 20 12 40 12

   * - View
     - File
     - Corner or mode
     - Read against
     - Result
   * - GDS
     - ``brx_top.gds``
     - all
     - The GDS that S4's DRC and LVS checked (``build/flow/6_final.gds``),
       by SHA-256
     - equal
   * - LEF abstract
     - ``brx_top.lef``
     - all
     - The routed database: die size, and each signal pin's direction, edge,
       layer and rectangle. The VDD and VSS TopMetal1 straps. The layers
       obstructed.
     - equal
   * - Liberty
     - ``brx_top.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - slow, typical, fast
     - The corner's nominal voltage and temperature. S4's functional timing
       at the same corner: an arc for every port that S4 times, and the
       setup and hold slack of each lane input against S4's.
     - within the differences below
   * - Netlist
     - ``brx_top.v``
     - all
     - The routed database's instances, and S4's final netlist by master
     - equal, fill cells added
   * - SPEF
     - ``brx_top.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - slow, typical, fast
     - S4's parasitics: the number of nets and the total capacitance
     - within the RC scale below
   * - SDC
     - ``brx_top.func.sdc``, ``brx_top.shift.sdc``
     - functional, shift
     - The constraints that S4 timed, by SHA-256
     - equal

``scripts/check_views.tcl`` makes these readings, except for the SPEF's, and
fails on a view that differs. It runs in OpenROAD on the database, the views
folder and a sign-off run's folder::

  env BRX_CHECK_DB=build/flow/6_final.odb BRX_VIEWS=build/views \
      BRX_SIGNOFF=build/signoff/brx_top openroad -exit scripts/check_views.tcl

It fails on the two bad inputs in ``tests/cases/`` (``views_fast_arcs_from_slow.tcl``
and ``views_pin_on_wrong_edge.tcl``, given as ``BRX_VIEWS_EDIT``). The
readings on R4 and S4 are these:

- The LEF is 2,836.32 by 2,044.98 um, the die of the routed database. Its
  240 signal pins equal the database's ports in direction, edge, layer and
  rectangle. Its 36 VDD and 37 VSS TopMetal1 straps are those of the
  database. Metal1 to TopMetal1 are obstructed over the whole block, and no
  pin or obstruction lies on TopMetal2.
- The timing model leaves out the 5% OCV derate and the input driver
  (``sg13g2_buf_4``) that sign-off applies, so its slack is the higher. For
  the 60 lane inputs it exceeds S4's by 0.03 to 0.14 ns in setup and 0.07 to
  0.29 ns in hold, the most at the slow corner, and each view's setup comes
  nearest S4's at its own corner. Every one of the 222 ports that S4 times
  for setup has an arc in each view.
- The clock tree paths in the Liberty are the timer's latency without the
  derate. At the slow corner the latest core register is 3.117 ns in the
  model, 3.273 ns with the derate, and 3.501 ns with the derate and the pin
  driver of the constraints, which is the clock report's figure.
- The netlist holds the database's 309,430 instances. Apart from 222,557
  fill cells, which carry no signal, its masters and counts equal those of
  S4's final netlist.
- Each SPEF holds 86,803 nets, the number that S4 loads. Its total
  capacitance is 822.5 pF at the typical corner, equal to S4's. The slow
  and fast files scale the extraction by 1.11 and 0.89 (913.0 and 732.1 pF),
  and S4 by 1.12 and 0.88 (921.2 and 723.8 pF).
- ``brx_top.views.sdc`` is the functional SDC less its ``set_driving_cell``
  line, and is what the Liberty was written with.

Some things were not checked. The Liberty's output arcs, and the input arcs
of ports whose budget refers to the clock at the registers (AXI4-Lite, the
stream and scan), were checked for presence only. No timing model is written
for the shift mode. The LEF carries no antenna data and the Liberty no
supply pins. The GDS is compared as a file with the one that S4 checked,
not shape by shape with the LEF.

2. Pins
=======

All signal pins lie on the block's edges, on Metal2 along the north and south
edges and on Metal3 along the west and east edges. The following table gives
their order along each edge (R4).

.. list-table:: Pin order
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, in order
   * - North, west to east
     - Metal2
     - ``lane_rst0_n`` to ``lane_rst3_n``, ``core_rst_n``, ``ctrl_rst_n``,
       the read address, write address and write response pins,
       ``s_axil_rdata[0]`` to ``s_axil_rdata[24]``, ``ctrl_clk``,
       ``core_clk``, ``s_axil_rdata[25]`` to ``s_axil_rdata[31]``,
       ``s_axil_rready``, ``s_axil_rresp``, ``s_axil_rvalid``, the write
       data pins, ``ctrl_irq``
   * - West, north to south
     - Metal3
     - Lane 0 to lane 3, each as ``lane_clkN``, ``laneN_data[0]`` to
       ``laneN_data[11]``, ``laneN_marker``, ``laneN_tag``, ``laneN_valid``
   * - East, north to south
     - Metal3
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tvalid``
   * - South, west to east
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 9, ``scan_en``,
       ``test_mode``, chains 10 to 15

Each lane's pins sit at the height of its receiver, so the four lanes are
spread over the west edge with lane 0 at the top. ``core_clk`` and
``ctrl_clk`` lie next to each other in the middle of the north edge, so that
both trees start from the same point.

3. Clocks
=========

The block expects the clocks in the following table at its pins.

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Frequency
     - Relation
   * - ``core_clk``
     - 115 MHz
     - Reference clock from the SoC clock pad. Carries the 25 MHz shift clock
       in scan test.
   * - ``ctrl_clk``
     - 57.5 MHz
     - ``core_clk`` divided by two in the SoC clock block, rising edges
       aligned at the block pins. The two are timed as synchronous clocks
       both ways.
   * - ``lane_clk0`` to ``lane_clk3``
     - 18.48 MHz +/-100 ppm
     - Forwarded by each converter module through a pad. Asynchronous to
       the core and to one another.

Skew that the SoC adds between ``core_clk`` and ``ctrl_clk`` comes straight
off the margin of the 2:1 crossing, so the two should be routed from the
divider as a matched pair.

The block's insertion delays, for the SoC's clock balancing, are given in the
following table. They are the Liberty's clock tree paths from the pin to the
registers (R4, extracted, without OCV derate, from an ideal edge at the pin).

.. list-table:: Insertion delay from the pin to the registers, R4 (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 2.214 to 3.183
     - 1.377 to 2.058
     - 0.908 to 1.395
   * - ``ctrl_clk``
     - 2.525 to 2.716
     - 1.588 to 1.710
     - 1.075 to 1.144
   * - ``lane_clk0``
     - 1.080 to 1.267
     - 0.685 to 0.805
     - 0.466 to 0.535
   * - ``lane_clk1``
     - 1.103 to 1.283
     - 0.698 to 0.815
     - 0.474 to 0.541
   * - ``lane_clk2``
     - 1.095 to 1.250
     - 0.695 to 0.796
     - 0.474 to 0.525
   * - ``lane_clk3``
     - 1.109 to 1.241
     - 0.713 to 0.812
     - 0.490 to 0.552

The project's clock report on R4 (runs/r07_third_route.rst), which includes
the pin driver and the 5% derate at the slow corner, gives 2.683 to 3.501 ns
for core and control together and 1.210 to 1.433 ns for the lanes. The core
tree misses the specification's 2.7 ns insertion and 0.6 ns skew on R4, and
this is an open item of the block.

4. Resets
=========

Every reset pin is active low, may be asserted at any time without a clock,
and is released inside the block on each domain's own clock, so the SoC needs
no reset synchronizers. No port accepts a transfer while the logic behind it
is in reset. The effect of each reset alone, with traffic running, is given in
the following table and in full in :doc:`interface`, section 5.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Effect
   * - ``core_rst_n``
     - Clears the core and flushes every lane buffer. Records in the queue
       are lost and ``m_axis_tvalid`` falls. Each lane restarts at its next
       marker, and the core reloads its configuration from the register file
       after release. The register file keeps its contents.
   * - ``ctrl_rst_n``
     - Returns every register to its reset value and drops ``ctrl_irq``.
       The AXI4-Lite ready and valid outputs stay low during the reset and
       in the first ``ctrl_clk`` cycle after it. The core keeps running on
       its working configuration until the next ``COMMIT``.
   * - ``lane_rstN_n``
     - Clears lane N's capture registers and both sides of its buffer, and
       cancels pending bursts of its two channels. The lane takes no part in
       alignment until it is out of reset on both sides and has seen its
       next marker. Other lanes and the register file are not affected.

5. Port budgets
===============

The SoC's share of each period at the block's ports is given in the
following table (the specification, section 6). The lane budget counts from
the lane clock at the block pins. The others count from the mean arrival of
their clock at the block's registers, which is the point that the SoC's
clock balancing aligns with its own registers. Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a 10 fF load.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 10 14 25 25

   * - Interface
     - Edge
     - Clock
     - SoC input delay
     - SoC output delay
   * - Lanes 0 to 3
     - west
     - ``lane_clkN``
     - 0.0 to 11.0 ns after the rising edge (pin)
     - none
   * - AXI4-Lite, ``ctrl_irq``
     - north
     - ``ctrl_clk``
     - 11.3035 ns (65%)
     - 11.3035 ns (65%)
   * - AXI4-Stream
     - east
     - ``core_clk``
     - 3.91275 ns (45%)
     - 3.91275 ns (45%)
   * - Scan, in shift
     - south
     - ``core_clk``
     - 16.0 ns (40%)
     - 16.0 ns (40%)

The lane inputs may change as early as the lane clock edge itself, since the
capture registers hold against the full lane-tree insertion inside the
block. The AXI4-Lite ports are registered next to their pins, the stream
outputs come straight from registers, and ``m_axis_tready`` goes into a skid
register.

6. Operation
============

The block runs from reset with all lanes and channels enabled, unity gains
and the default detection gain. To change the configuration, software writes
the registers and then writes 1 to ``COMMIT``. Counters stop at 0xFFFF and
are cleared together by ``COUNT_CLEAR``. ``ctrl_irq`` is a level, high while
any enabled bit of ``IRQ_STATUS`` is set.

Each burst gives one record of 3 or 19 words on the stream
(:doc:`interface`, section 2). The MAC takes slot timing from the records'
slot count and position. If the MAC holds ``m_axis_tready`` low, the block
keeps receiving and drops whole records once its 256-word queue is full, and
counts them.

7. Scan test
============

In scan test ``test_mode`` is held at 1 throughout. Every domain is then
clocked from ``core_clk``, and the reset pins reach the registers directly.
With ``scan_en`` at 1 the chains shift at up to 25 MHz and every clock gate
is open. Every register is a scan flop. The chains are given in the
following table (R4).

.. list-table:: Scan chains, R4
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Registers in each
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 297
   * - 4
     - ``ctrl_clk``
     - 418
   * - 5 to 15
     - ``core_clk``
     - 1,156 or 1,157

The shift through all 16 chains was simulated on R4's netlist and passes.
Capture cycles were not simulated, and no test patterns are delivered. S4
found a shift-mode hold miss of 0.041 ns at the fast corner from
``scan_in[3]`` into lane 3, so the SoC's path to that pin should add at least
0.05 ns until the final run closes it.

8. Power
========

The block's grid is Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps 4.0 um wide. The VDD and VSS straps alternate, each net at
a pitch of 75.6 um.
The TopMetal1 straps run the full height of the block and are its supply pins
(``VDD`` and ``VSS`` in the LEF). TopMetal2 is left to the SoC, whose straps
cross the block east to west and connect to the TopMetal1 straps of their
own net at every crossing.

Static IR drop is limited to 3% of the supply on each rail, and because the
SoC grid's drop and the block's add, the limit is shared. S4 measured the
block's own drop at the typical corner on the workload's power (92.94 mW),
fed from 468 points on each net. These are the crossings with 13 VDD and 13
VSS TopMetal2 straps, 4.0 um wide at a pitch of 151.2 um. The results are
given in the following table.

.. list-table:: Static IR drop inside the block, S4 on R4
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Drop
     - Limit
     - Left to the SoC grid
   * - VDD
     - 0.134% (1.61 mV)
     - 3%
     - 2.86%
   * - VSS
     - 0.169% (2.02 mV)
     - 3%
     - 2.83%

The SoC grid must keep its own drop, from the supply pads to these feed
points, within what is left. A TopMetal2 pitch coarser than 151.2 um feeds
the block at fewer points and raises its share, and then needs the block's
drop measured again.

9. Assumption to confirm
========================

The poll response's synchronization sequence S2* is taken as S2 with every
phase change turned by 180 degrees (the specification, section 1.2). This is
the one assumption of the design that the SoC team must confirm against the
Mode 3 standard's text. If it is wrong, poll responses (class 2) are not
detected as such.

10. Rebuilding the block
========================

The block builds from its own checkout with the tools listed in the README,
``FLOW_HOME`` set to OpenROAD-flow-scripts and ``PDK_ROOT`` to the kit. Each
stage reruns only when its inputs change. The targets are given in the
following table.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Builds or runs
   * - ``make finish``
     - The flow from synthesis to the final routed database
       ``build/flow/6_final.odb``
   * - ``make gds``
     - The GDS, ``build/flow/6_final.gds``
   * - ``make views``
     - The views of section 1 in ``build/views/``
   * - ``make signoff``
     - The views, ``signoff run`` into ``build/signoff/brx_top``, and the
       project's own sign-off scripts
   * - ``make cell-count CHECK_DB=...``
     - Placed cells of a database by kind, with their area
