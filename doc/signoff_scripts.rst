..
   ---------------------------------------------------------------------------
   signoff_scripts.rst : the project's own sign-off scripts
   ---------------------------------------------------------------------------

==================================
Laramie-BRX own sign-off scripts
==================================

The installed ``signoff`` command does not measure everything that the
specification targets. Six short scripts in ``scripts/`` cover the rest: a
four-state reset run, a scan shift through every chain, the Gray pointer
report, the clock insertion, skew and utilization report, the lane marker
latency, and a strict reading of the kit's antenna rules on the GDS. Each is a make target that prints its figures as ``FIGURE name
value`` lines and ends on ``PASS name`` or ``FAIL name``. A script exits
non-zero on a missed limit, a missing input, a tool that stops, or a line of
its tool's output that it does not recognize, so a check that cannot run
fails.

1. Targets
==========

``make own-signoff`` runs every script, on ``OWN_DB`` where a script reads a
database (``build/flow/6_final.odb`` by default), and fails at the end if any
of them failed. The scripts are listed in the following table.

.. list-table:: Scripts
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Target
     - Script
     - Reads
     - Figures
     - Limit
   * - ``reset-xcheck``
     - ``reset_xcheck.sh``
     - ``rtl/*.sv``, kit SRAM models
     - ``reset_xcheck_unknown_samples``
     - 0
   * - ``scan-shift``
     - ``scan_shift.sh``
     - ``OWN_DB``, ``chains.txt``
     - ``scan_shift_failed_chains``
     - 0
   * - ``gray-report``
     - ``gray_report.sh``, ``gray_report.tcl``
     - ``OWN_DB``
     - ``gray_delay_ns``, ``gray_skew_ns``
     - 4.0 ns, 1.0 ns
   * - ``clock-report``
     - ``clock_report.sh``, ``clock_report.tcl``
     - ``OWN_DB``
     - ``core_insertion_ns``, ``core_skew_ns``, ``lane_insertion_ns``,
       ``lane_skew_ns``, ``utilization_pct``
     - 2.7, 0.6, 3.5, 0.5 ns, 53% within 1 point
   * - ``lane-latency``
     - ``lane_latency.sh``
     - ``rtl/*.sv``, the clock and Gray reports
     - ``lane_latency_ns``
     - 214.5 ns
   * - ``antenna-strict``
     - ``antenna_strict.sh``, ``antenna_strict.py``
     - ``OWN_GDS`` (``build/flow/6_final.gds``), ``6_final.def``
     - ``antenna_strict_failing``, ``antenna_strict_standing``,
       ``antenna_strict_worst_metal_ratio``
     - 0 failing; a metal ratio up to 220 against the rule of 200 stands

Every script uses at most three threads. Its outputs go to its own folder
under ``build/``, which is never committed.

2. Reset run
============

``reset_xcheck.sh`` simulates the RTL in Icarus with four-state values. Icarus
cannot elaborate parts of the RTL, so Yosys reads it with the slang front end
and writes it out as plain Verilog after ``proc`` alone, with no
optimization. Every register keeps its reset as written. A condition that is
unknown then gives an unknown result where the RTL's ``if`` would take the
``else`` branch, which makes the check stricter than a simulator of the
source. The two kit cells in the RTL (``sg13g2_slgcp_1`` and
``sg13g2_mux2_2``) take the behavioural models in ``kit_cell_models.v``,
because the kit's own models drive their function from specify-block delayed
nets. The rings and the queue take the kit's models with ``FUNCTIONAL``.

The bench ``reset_xcheck_tb.sv`` runs every clock at its period with the lane
clocks at four different rates and phases. It samples the control outputs
(``s_axil_awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``,
``rvalid``, ``rresp``, ``ctrl_irq``, ``m_axis_tvalid``, ``m_axis_tlast``) on
every falling core edge from 16 core cycles into the first reset. Its steps
are these:

#. 20 core cycles with no reset, where the outputs must be unknown. If none
   is, the simulation is not four-state and the run fails.
#. Every reset asserted, then released domain by domain, and 400 idle cycles.
#. Lane words and markers on all four lanes, register writes and reads
   (mapped and unmapped), and a stream sink that stalls at random.
#. Each reset alone in that traffic, each followed by a register access in
   the first control cycle after it: the core, the control domain, each lane,
   and a 20 ns core pulse.
#. 400 idle cycles.

An unknown output is printed with the time and step at which it first
appears. The figure is the number of unknown samples over all outputs. A
register access that gets no handshake in 64 control cycles also fails the
run.

3. Scan shift
=============

``scan_shift.sh`` writes the netlist of ``OWN_DB`` with OpenROAD's
``write_verilog`` into ``build/scan/`` and simulates it in Icarus. Cell models
come from the kit's typical Liberty through Yosys ``read_liberty``, with the
clock gate and the clock mux from ``kit_cell_models.v``. Every register model
updates on a non-blocking assignment, so a deep clock tree does not let a
register see its neighbour's new value. The chain lengths are read from
``build/flow/chains.txt``, and every line of that file must parse.

The bench ``scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and
every reset pin released, and shifts at 25 MHz from ``core_clk``. Each chain
gets 64 bits of ``0011`` followed by 32 bits holding a single one, whose place
differs from chain to chain. Before edge m, chain i must show bit m - L(i) of
its pattern, where L(i) is its listed length, with no unknown value. One
cycle before that it must still show the unknown start state, so a chain that
is even one register short fails. On the routed database a run takes about
four minutes, most of it in Icarus.

4. Gray pointer report
======================

``gray_report.tcl`` runs in one OpenROAD session for each corner, slow
(``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``), with only that corner's
Liberty loaded. It reads the functional SDC with propagated clocks. A routed
database is extracted with the platform's OpenRCX rules, scaled by 1.11 at
the slow corner and 0.89 at the fast one as the flow scales its layer values,
and the SPEF is kept in ``build/parasitics/``. An unrouted database gets
placement estimates, and its figures are marked as estimates.

Each lane has two 5-bit buses. The first stages are found by pattern
(``g_lane[N].u_lane_rx.u_wr_gray_sync.stage1*`` and
``...u_rd_gray_sync.stage1*``), and a bus fails unless that gives exactly bits
0 to 4. The launch register of each bit is traced back from the first stage's
D pin through buffers and must be that bit of ``wr_gray`` or ``rd_gray``.
Synthesis merges the top Gray bit with the equal top bit of the binary
pointer and may keep the name ``wr_bin[4]`` or ``rd_bin[4]``, which is
accepted.

The delay of a bit is its arrival at the first stage's D pin less the rising
clock's arrival at the launch register's clock pin, so the clock latency is
left out. Its arrival includes the launch clock's latency, and the skew of a
bus is the spread of its five arrivals. Each bit's worst path over both
transitions is taken. The report is written to
``build/gray/gray_report.txt``.

5. Clock report
===============

``clock_report.tcl`` runs at the slow corner alone, with parasitics as in
section 4. Insertion is the latest rising clock arrival at a register clock
pin, and skew the spread of those arrivals. Core and control registers are
measured together, because the 2:1 crossing sees their difference, and each
lane clock is measured alone. Macro clock pins are not counted.
``all_registers`` ignores the case analysis at the clock muxes, so a
register is taken as a core register only when no lane clock or
``ctrl_clk`` reaches it.

The report needs a built tree. Without one a port drives hundreds of
registers on one net, so the script fails when any register clock net has
more than 64 sinks. Utilization is the area of every instance except fill
cells over the core area. The report is written to
``build/clock/clock_report.txt``.

6. Lane latency
===============

``lane_latency.sh`` builds ``lane_latency_tb.sv`` with the RTL in Verilator.
The bench holds all lanes enabled after reset and runs 256 trials. In each,
three lanes raise their markers eight lane clocks ahead of the last lane,
each on a clock without valid. The last lane's clock, at the slowest legal
period of 54.107 ns, is then restarted a set time after a core edge, and its
marker rises after that edge. Over 64 trials the time steps through the core
period in steps of 0.136 ns, and each lane is last in turn.

The marker changes 11 ns after the lane edge, the latest that the pins allow,
and its latency is counted from the edge itself, the earliest change. The
same capture edge takes both, so the figure holds for any legal change time.
A change right at the edge would race the capture register in simulation.
The latency ends at the rising edge of ``u_lane_align.slot_marker``. A trial
that gives no aligned marker, or more than one, or one before the last
marker, fails the run.

The simulation has ideal clocks. Because the sweep covers every phase of the
lane edges against the core edges, the core tree's insertion only moves the
phase and is covered. What the sweep cannot cover is the lane side running
late against the lane pin. The lane tree's insertion and the write pointer's
delay to the core synchronizer are therefore added to each lane's worst RTL
figure:

    latency = worst RTL latency + lane insertion + write pointer delay

The last two come from ``build/clock/clock_report.txt`` and
``build/gray/gray_report.txt`` (the larger corner). Without those reports the
figure is the RTL sweep's alone, and the script says so.

7. Strict antenna reading
=========================

``antenna_strict.sh`` runs a copy of the kit's KLayout antenna deck on the
whole GDS, SRAM layouts included. The router's ``check_antennas`` reads an
SRAM only through its LEF, and sign-off's checks do not see the metal and
gates inside it. The kit's deck as shipped takes a net as protected on every
layer once any diffusion is on it. The copy, written into the work folder at
run time with three ``sed`` edits, counts each layer's metal against a gate
unless a diffusion (a driver or a diode) joins the gate by that layer or a
lower one, and it sets no net's diode flag, so that every net is held to the
ratios without a diode: 200 for the cumulative metal (Ant.b) and 20 for the
cumulative vias (Ant.d). The script checks that each edit took before it
runs the copy.

``antenna_strict.py`` reads the report. It fails on a missing category, a
value it does not parse or an item without a shape. It prints one
``ANTENNA`` line for each gate over a rule. The line gives the instance of
the top cell over the gate, named from the DEF, the layer from which the
gate is over, the highest cumulative ratio, the ratio of each metal layer
and a verdict. A gate whose metal ratio is at most 220 stands and is listed,
as signoff's notes on this kit allow for this strict copy (``signoff help
closing``, ihp-sg13g2). Every other gate or marker fails the check.
The copy ran in 1,103 s on R28's GDS and in 1,413 s on R29's, beside
sign-off, with three threads.

8. Self-tests
=============

Each script is shown to fail on a bad input committed under ``tests/cases/``.
``make own-selftest`` runs every self-test, and ``make NAME-selftest`` one of
them. A self-test first runs the check on the good input, then on the bad
one. It passes only when the bad run fails and prints the text given on the
case's ``# expect:`` line, and the good run does not print that text. The
cases are listed in the following table.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Fault
     - Expected text
   * - ``reset_xcheck_no_rresp_reset.patch``
     - Patch to a copy of ``rtl/``: ``s_axil_rresp`` loses its reset
     - ``XCHECK unknown s_axil_rresp``
   * - ``scan_cut_chain.tcl``
     - Run on the database before the netlist is written: the scan input of
       the 500th register of chain 7 is disconnected
     - ``SCAN chain 7 FAIL``
   * - ``gray_slow_bit.tcl``
     - Run in each timing session: bit 3 of lane 2's write pointer drives
       5 pF
     - ``GRAY lane 2 wr_gray FAIL: delay``
   * - ``clock_slow_leaf.tcl``
     - Run in the timing session: one lane 3 register clock net carries
       20 pF
     - ``CLOCK lane_clk3.insertion FAIL``
   * - ``lane_latency_late_release.patch``
     - Patch to a copy of ``rtl/``: the aligned marker is held back ten core
       cycles
     - ``LATENCY lane 0 last over the limit``
   * - ``antenna_bare_gate.py``
     - Writes a GDS of one gate behind 300 um of Metal2 (ratio 925.5); the
       good input, written by the same script with ``--diode``, joins an n+
       diffusion to the gate on Metal1
     - ``ANTENNA Ant.b gate at (0.435 0.000) in the top cell's own shapes:
       over 200 from Metal2 at 925.5``

A patch that no longer applies to the RTL makes its self-test fail.

9. Results
==========

``make own-signoff`` was run on ``build/flow/6_final.odb`` from the finish
stage whose stamp begins ``6a80332afdb8``, with parasitics extracted by the
scripts at both corners. The results are given in the following table.

.. list-table:: Results on the routed database
   :header-rows: 1
   :widths: 18 50 20 12

   * - Script
     - Figures
     - Limit
     - Result
   * - ``reset_xcheck``
     - 0 unknown samples in 2,715 (7 outputs unknown before the first reset)
     - 0
     - PASS
   * - ``scan_shift``
     - 0 of 16 chains failed, 297 to 1,157 registers long
     - 0
     - PASS
   * - ``gray_report``
     - Delay 0.559 ns slow, 0.230 ns fast. Skew 0.135 ns slow, 0.053 ns
       fast
     - 4.0 ns, 1.0 ns
     - PASS
   * - ``clock_report``
     - Core and control insertion 2.781 ns, skew 0.865 ns. Lane insertion
       1.341 to 1.405 ns, skew 0.527 to 0.567 ns. Utilization 55.53%
     - 2.7, 0.6, 3.5, 0.5 ns, 53% within 1 point
     - FAIL
   * - ``lane_latency``
     - 144.82 ns: 142.94 ns worst in RTL, 1.405 ns lane insertion and
       0.474 ns write pointer delay (lane 0)
     - 214.5 ns
     - PASS

The clock report misses four of its targets on this database. The core and
control tree arrives 0.08 ns late and spreads 0.27 ns too far, every lane
tree spreads 0.03 to 0.07 ns too far, and the tree and repair buffers took
utilization 2.5 points past the 53% that placement left. Lane insertion has
more than 2 ns in hand.

``antenna_strict`` is newer than that database and was not run on it. On
R29's GDS, in the ``make signoff`` that built R29, it passed with no gate
failing and four standing at 200.2 and 200.9 (runs/r29_signoff_s18.txt).
On R28's GDS, rebuilt from 67dc897, it failed on four gates behind two SRAM
address pins, at 243.5 and 227.2 (runs/r29_antenna_strict_r28.txt).

Some things are not covered by these scripts. The reset run simulates the
RTL as Yosys reads it, not the netlist. The scan run shifts only, with zero
cell delays, and checks no capture cycle. The latency comes from an RTL run
with ideal clocks, to which the layout figures are added as in section 6.
