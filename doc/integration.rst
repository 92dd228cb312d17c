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
TopMetal2 grid crosses.

The block delivered is release 1.1. Its layout R28 was built from commit
cb77104 by one ``make signoff`` in a clean clone with an empty build folder.
The sign-off run of that build, S17, gave SIGNOFF PASS with 29 checks passed,
the project's own sign-off scripts passed, and the views check passed
(runs/runs.rst and runs/r28_first_window.rst). The release run on R28 at
e9391b0, a commit that adds only the record of S17's figures, gave
SIGNOFF PASS with 30 checks passed (runs/r28_release.txt). Every figure in
sections 1 to 10 comes from R28, from S17 or from R28's views. Section 11
compares release 1.1 with release 1.0.

R28's GDS breaks the kit's antenna rules behind two SRAM address pins, which
neither the router's antenna check nor sign-off sees. The current layout,
R29, mends that with a diode at every SRAM input and at every gate behind an
SRAM output, and is built from commit a835cb6 by one clean ``make
signoff``. R29 is not a release: its sign-off run S18 is SIGNOFF OPEN on
release 1.1's cell area goal alone. Section 12 gives the figures of R29 that
differ from those of sections 1 to 10.

1. Hand-off views
=================

``make views`` writes every view into ``build/views/`` from the final routed
database (``build/flow/6_final.odb``). The Liberty and SPEF are written in one
OpenROAD session for each corner, so that no view takes another corner's
delays. None of the views is committed. The views are listed in the following
table with what each was read against on R28.

.. list-table:: Views and their readings on R28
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
     - The GDS that S17 read (``build/flow/6_final.gds``), by SHA-256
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
     - The corner's nominal voltage and temperature. S17's functional timing
       at the same corner: an arc for every port that S17 times, and the
       setup and hold slack of each lane input against S17's.
     - within the differences below
   * - Netlist
     - ``brx_top.v``
     - all
     - The routed database's instances without fill, and S17's final netlist
     - equal, fill cells left out
   * - SPEF
     - ``brx_top.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - slow, typical, fast
     - S17's parasitics at the same corner: the number of nets and each
       net's total capacitance
     - equal
   * - SDC
     - ``brx_top.func.sdc``, ``brx_top.shift.sdc``
     - functional, shift
     - The constraints that S17 timed, by SHA-256
     - equal

``scripts/check_views.tcl`` makes these readings, except for the SPEF's and
the comparison with S17's netlist, and fails on a view that differs. It runs
in OpenROAD on the database, the views folder and a sign-off run's folder,
and ``make check-views`` runs it on the build's own sign-off run::

  env BRX_CHECK_DB=build/flow/6_final.odb BRX_VIEWS=build/views \
      BRX_SIGNOFF=build/signoff/brx_top openroad -exit scripts/check_views.tcl

It fails on the two bad inputs in ``tests/cases/`` (``views_fast_arcs_from_slow.tcl``
and ``views_pin_on_wrong_edge.tcl``, given as ``BRX_VIEWS_EDIT``). The
readings on R28, made against S17's folder at the end of the
``make signoff`` that built R28 (``build/flow/logs/check_views.log``, excerpt
in runs/r28_signoff_s17.txt), are these:

- The LEF is 2,766.24 by 1,992.06 um, the die of the routed database. Its
  240 signal pins equal the database's ports in direction, edge, layer and
  rectangle. Its 36 VDD and 36 VSS TopMetal1 straps are those of the
  database. Metal1 to TopMetal1 are obstructed over the whole block, and no
  pin or obstruction lies on TopMetal2.
- The timing model leaves out the 5% OCV derate and the input driver
  (``sg13g2_buf_4``) that sign-off applies, so its slack is the higher. For
  the 60 lane inputs it exceeds S17's by at most 0.117 ns in setup and
  0.222 ns in hold at the slow corner, 0.074 and 0.131 ns at the typical and
  0.050 and 0.080 ns at the fast corner, and each view's setup comes nearest
  S17's at its own corner. Every one of the 222 ports that S17 times for
  setup has an arc in each view.
- The clock tree paths in the Liberty are the timer's latency without the
  derate. At the slow corner the latest core register is 2.298 ns in the
  model, and 2.472 ns with the derate and the pin driver of the
  constraints, which is the clock report's figure.
- The netlist leaves out the fill cells, which carry no signal. Its 69,147
  instances are the database's 275,016 less its 205,869 fill cells, and the
  file is the same, byte for byte, as the final netlist that S17 wrote from
  the database (``layout/final.v``, compared with ``cmp``).
- Each SPEF holds 69,045 nets, the number that S17's SPEF files hold. Its
  total capacitance is 796.3 pF at the typical corner, 891.8 pF at the slow
  corner and 700.7 pF at the fast corner. The slow and fast files hold the
  extraction scaled by 1.12 and 0.88, the factors that S17 applies through
  the capacitance unit of its own files, so every net's capacitance equals
  S17's at each corner. These counts, sums and net-by-net comparisons were
  made on the files' ``*D_NET`` lines with ``awk``.
- ``brx_top.views.sdc`` is the functional SDC less its ``set_driving_cell``
  line, and is what the Liberty was written with.

Some things were not checked. The Liberty's output arcs, and the input arcs
of ports whose budget refers to the clock at the registers (AXI4-Lite, the
stream and scan), were checked for presence only. No timing model is written
for the shift mode. The LEF carries no antenna data and the Liberty no
supply pins. The GDS is compared as a file, not shape by shape with the
LEF.

2. Pins
=======

All signal pins lie on the block's edges, on Metal2 along the north and south
edges and on Metal3 along the west and east edges. The following table gives
their number and order along each edge (R28).

.. list-table:: Pin order
   :header-rows: 1
   :widths: 12 10 8 70

   * - Edge
     - Layer
     - Pins
     - Pins, in order
   * - North, west to east
     - Metal2
     - 107
     - ``lane_rst0_n`` to ``lane_rst3_n``, ``core_rst_n``, ``ctrl_rst_n``,
       the read address, write address and write response pins,
       ``s_axil_rdata[0]`` to ``s_axil_rdata[24]``, ``ctrl_clk``,
       ``core_clk``, ``s_axil_rdata[25]`` to ``s_axil_rdata[31]``,
       ``s_axil_rready``, ``s_axil_rresp``, ``s_axil_rvalid``, the write
       data pins, ``ctrl_irq``
   * - West, north to south
     - Metal3
     - 64
     - Lane 0 to lane 3, each as ``lane_clkN``, ``laneN_data[0]`` to
       ``laneN_data[11]``, ``laneN_marker``, ``laneN_tag``, ``laneN_valid``
   * - East, north to south
     - Metal3
     - 35
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tvalid``
   * - South, west to east
     - Metal2
     - 34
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
following table. They are the Liberty's shortest and longest clock tree
paths from the pin (R28, extracted, without OCV derate, from an ideal edge
at the pin).

.. list-table:: Clock tree paths in the Liberty, R28 (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 1.131 to 2.298
     - 0.742 to 1.526
     - 0.524 to 1.087
   * - ``ctrl_clk``
     - 1.849 to 2.126
     - 1.168 to 1.339
     - 0.791 to 0.894
   * - ``lane_clk0``
     - 0.844 to 1.238
     - 0.537 to 0.794
     - 0.364 to 0.533
   * - ``lane_clk1``
     - 0.895 to 1.273
     - 0.565 to 0.812
     - 0.381 to 0.540
   * - ``lane_clk2``
     - 0.969 to 1.322
     - 0.610 to 0.843
     - 0.410 to 0.566
   * - ``lane_clk3``
     - 0.888 to 1.250
     - 0.565 to 0.806
     - 0.383 to 0.543

The project's clock report on R28 (``scripts/clock_report.sh``) counts the
registers alone and includes the pin driver and the 5% derate at the slow
corner. It gives 1.957 to 2.472 ns for core and control together, a skew of
0.515 ns, which meets the specification's 2.7 ns insertion and 0.6 ns skew
(section 4.2). The lane trees' latest registers are at 1.317 to 1.468 ns,
with a skew of 0.345 to 0.386 ns in each tree.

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

The lane inputs may change as early as the lane clock edge itself. Hold at
the capture registers is timed with the data changing 0.0 ns after the lane
clock edge at the pins, against the lane trees as built, which reach their
registers in 0.364 to 0.566 ns at the fast corner (section 3). A lane clock
that reaches the pins later than its data comes off that hold slack, so each
lane's clock and data must be routed to the block pins as a matched group.
The AXI4-Lite ports are registered next to their pins, the stream outputs
come straight from registers, and ``m_axis_tready`` goes into a skid register.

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
following table (R28).

.. list-table:: Scan chains, R28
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
     - 1,157 or 1,158

The shift through all 16 chains was simulated on R28's netlist and passes.
Capture cycles were not simulated, and no test patterns are delivered. S17
meets shift-mode hold at every corner, with 0.075 ns of slack at the fast
corner and 0.140 ns at the typical one.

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
SoC grid's drop and the block's add, the limit is shared. The block's share
is 0.25% (3.0 mV) on each rail, and the SoC grid has 2.75% (33.0 mV) from
the supply pads to the block's feed points (the specification, section 7).
S17 measured the block's own drop at the typical corner on the workload's
power (36.48 mW), fed from 468 points on each net. These are the crossings
of the 36 TopMetal1 straps of each net with 13 TopMetal2 straps of the same
net, 4.0 um wide at a pitch of 151.2 um, and are listed in
``signoff/brx_top.power.toml``. The results are given in the following table
against the block's share.

.. list-table:: Static IR drop inside the block, S17 on R28
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Drop
     - Part of the block's share
   * - VDD
     - 0.076% (0.911 mV)
     - 30%
   * - VSS
     - 0.102% (1.22 mV)
     - 41%

The SoC grid must keep its own drop within its share. A coarser TopMetal2
pitch feeds the block at fewer points and raises its drop, which then needs
to be measured again.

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
     - The flow to GDS, then the views, ``signoff run`` into
       ``build/signoff/brx_top`` and the project's own sign-off scripts,
       then the views check
   * - ``make check-views``
     - The readings of section 1, against ``build/signoff/brx_top``
   * - ``make cell-count CHECK_DB=...``
     - Placed cells of a database by kind, with their area

11. Changes from release 1.0
============================

Release 1.0 is the layout R8 of commit 0994529, and release 1.1 replaces
it. Release 1.1 keeps the signal pins with their edges, layers and order
along each edge, and the clocks, resets, port budgets and the domains of the
16 scan chains. Its outline and power are smaller, and its lane aligner and
detection blank behave as stated below. The figures that change for
integration are given in the following table. Those of release 1.0 come from
R8 and its sign-off runs, and those of release 1.1 from R28 and S17.

.. list-table:: Release 1.1 (R28) against release 1.0 (R8)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (R8)
     - Release 1.1 (R28)
   * - Die
     - 2,828.64 x 2,037.42 um (5,763,128 um2)
     - 2,766.24 x 1,992.06 um (5,510,516 um2)
   * - Core
     - 2,768.2 x 1,976.9 um
     - 2,705.76 x 1,931.58 um
   * - TopMetal1 straps, VDD and VSS
     - 36 and 37
     - 36 and 36
   * - Workload power
     - 57.44 mW, of which the clock network 38.80 mW
     - 36.48 mW, of which the clock network 17.95 mW
   * - Latest core register, clock report, slow corner
     - 2.397 ns, skew 0.557 ns
     - 2.472 ns, skew 0.515 ns
   * - Lane trees, latest register, clock report
     - 1.310 to 1.443 ns
     - 1.317 to 1.468 ns
   * - ``core_clk`` tree paths in the Liberty, slow / typical / fast
     - 1.120 to 2.227 / 0.723 to 1.467 / 0.497 to 1.013 ns
     - 1.131 to 2.298 / 0.742 to 1.526 / 0.524 to 1.087 ns
   * - ``ctrl_clk`` tree paths in the Liberty, slow / typical / fast
     - 1.740 to 2.022 / 1.118 to 1.298 / 0.763 to 0.882 ns
     - 1.849 to 2.126 / 1.168 to 1.339 / 0.791 to 0.894 ns
   * - Lane tree paths in the Liberty, lanes 0 to 3, slow / typical / fast
     - 0.763 to 1.303 / 0.485 to 0.831 / 0.327 to 0.553 ns
     - 0.844 to 1.322 / 0.537 to 0.843 / 0.364 to 0.566 ns
   * - Slow and fast SPEF, scale on the extraction
     - 1.11 and 0.89
     - 1.12 and 0.88, as in sign-off
   * - Netlist instances
     - 74,403
     - 69,147
   * - Registers in each core scan chain (chains 5 to 15)
     - 1,156 or 1,157
     - 1,157 or 1,158
   * - Static IR drop inside the block
     - 0.110% (VDD, 1.32 mV), 0.115% (VSS, 1.38 mV)
     - 0.076% (VDD, 0.911 mV), 0.102% (VSS, 1.22 mV)

The SoC's floorplan must take the new outline and the pin positions from
release 1.1's LEF. The pins keep their order, but ``flow/floorplan.tcl``
places them from the outline's dimensions, so their positions along each
edge move with it. The TopMetal1 straps keep their 4.0 um width and 75.6 um
pitch, and the narrower outline holds one VSS strap fewer. Sign-off feeds the
block at the same 468 points on each net as in release 1.0
(``signoff/brx_top.power.toml``), so the SoC's TopMetal2 straps keep their
positions relative to the block's origin, and the drop stays within the
block's 0.25% share.

The SoC's clock balancing must use the insertion delays of release 1.1's
Liberty (section 3), and timing with its SPEF now sees the same corner
parasitics as sign-off.

The lane aligner waits only for lanes that take part in alignment, so a lane
that opens after its own reset, after a ``COMMIT`` enable, or more than 128
core cycles after a core reset ends takes part from the marker with which it
rejoins and is not counted missing before that marker (the specification,
section 3.2, and :doc:`interface`, sections 4 and 5). After a declared burst
a channel may detect again from sample n_p + 4N + 64, where the burst's last
data symbol leaves the correlator, five samples earlier than in release 1.0
(the specification, section 3.5).

12. Layout R29
==============

R29 keeps R28's outline, pins, supply straps, clocks, port budgets and scan
chains, and its RTL. It adds 3,000 ``sg13g2_antennanp`` diodes, one at each
SRAM input and at each gate behind an SRAM output (runs/r29_sram_diodes.rst),
and it was placed and routed anew. The figures that differ are given in the
following table, from S18, from R29's own scripts and from the views check
in the same ``make signoff`` (runs/r29_signoff_s18.txt).

.. list-table:: Layout R29 against R28
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R28
     - R29
   * - Sign-off
     - SIGNOFF PASS (S17), release 1.1
     - SIGNOFF OPEN (S18): cell area 1,489,978 um2 against the goal of
       1,475,000 um2; not a release
   * - The kit's antenna deck read strictly on the GDS
     - 4 gates over 200 (243.5 and 227.2) behind two SRAM address pins
     - no gate over 220; 4 standard-cell gates at 200.2 and 200.9
   * - Netlist instances
     - 69,147
     - 72,136
   * - Workload power
     - 36.48 mW, of which the clock network 17.95 mW
     - 36.49 mW, of which the clock network 17.94 mW
   * - Latest core register, clock report, slow corner
     - 2.472 ns, skew 0.515 ns
     - 2.473 ns, skew 0.514 ns
   * - Lane trees, latest register, clock report
     - 1.317 to 1.468 ns
     - 1.326 to 1.469 ns
   * - ``core_clk`` tree paths in the Liberty, slow / typical / fast
     - 1.131 to 2.298 / 0.742 to 1.526 / 0.524 to 1.087 ns
     - 1.127 to 2.299 / 0.737 to 1.542 / 0.522 to 1.099 ns
   * - ``ctrl_clk`` tree paths in the Liberty, slow / typical / fast
     - 1.849 to 2.126 / 1.168 to 1.339 / 0.791 to 0.894 ns
     - 1.850 to 2.133 / 1.169 to 1.344 / 0.791 to 0.897 ns
   * - Lane tree paths in the Liberty, lanes 0 to 3, slow / typical / fast
     - 0.844 to 1.322 / 0.537 to 0.843 / 0.364 to 0.566 ns
     - 0.844 to 1.324 / 0.537 to 0.845 / 0.364 to 0.567 ns
   * - Liberty port arcs less sign-off slack, slow corner, at most
     - +0.117 ns setup, +0.222 ns hold
     - +0.116 ns setup, +0.231 ns hold
   * - Static IR drop inside the block
     - 0.076% (VDD, 0.911 mV), 0.102% (VSS, 1.22 mV)
     - 0.077% (VDD, 0.922 mV), 0.100% (VSS, 1.20 mV)

The views check passed on R29 as on R28: the LEF's size, pins and straps
agree with the layout, every timed port has an arc in each corner's
Liberty, the netlist has the layout's instances, and the GDS and SDC files
are those that S18 read. The figures of sections 1 to 10 not listed above
were not read again on R29.

The LEF carries no antenna data for the block's own pins. The diodes of R29
guard the SRAMs inside the block; the SoC's own nets into and out of
``brx_top`` are the SoC's to guard, for example by a diode beside each of
the block's inputs.
