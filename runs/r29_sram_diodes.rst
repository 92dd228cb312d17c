..
   ---------------------------------------------------------------------------
   r29_sram_diodes.rst : diodes at the SRAM pins, strict antenna check, R29
   ---------------------------------------------------------------------------

==================================================================
R29: diodes at the SRAM pins, and the antenna rules read strictly
==================================================================

R28's GDS breaks the kit's antenna rules behind two SRAM address pins,
which neither the router's ``check_antennas`` nor sign-off's checks see.
This record gives the reading that shows them, the diodes that mend them,
and R29, the layout with the diodes, built by one clean ``make signoff``.

1. The fault on R28
===================

``check_antennas`` reads an SRAM through its LEF alone. The kit's KLayout
antenna deck, as shipped, takes a net as protected on every layer once any
diffusion is on it. The kit's rules count a driver or a diode only from the
metal layer that joins it to the gate. ``make antenna-strict``
(``scripts/antenna_strict.sh``, doc/signoff_scripts.rst, section 7) runs a
copy of the deck that counts so and sets no net's diode flag. It reads the
whole GDS, with the SRAM layouts' own metal and gates.

On R28, rebuilt from 67dc897 by ``make gds`` (its limits stage read setup
+0.130 ns and hold +0.075 ns, as S17 read R28), the strict reading found
two gates inside each of two ring SRAMs over the rule of 200, both on
Metal2 (runs/r29_antenna_strict_r28.txt)::

  g_ring[6].u_ring.u_sram.u_macro   243.5 from Metal2 (Metal1 0.9, Metal2 242.6)
  g_ring[0].u_ring.u_sram.u_macro   227.2 from Metal2 (Metal1 0.9, Metal2 226.3)

The report gives each gate's place and instance, not its pin. The gates lie
2.5 um and 2.0 um aside from and 31 and 40 um inside the pins ``A_ADDR[0]``
of ring 6 (net ``net27380``) and ``A_ADDR[6]`` of ring 0 (net ``net27382``),
read from the rebuilt R28's database. On each net no diffusion joins the
gates below Metal3, so the top-level Metal2 that reaches the pin counts
whole. S17's antenna check
(``check_antennas``) passed both nets. The SRAM LEFs give the ratio inside
the macro behind an input as up to 82.4 (``ANTENNAMAXAREACAR``; 45.2 behind
the ring SRAM's ``A_ADDR[0]``, 55.4 behind its ``A_ADDR[6]``). Less those,
the two nets read 198.3 and 171.8, under the limit. That fits a check that
does not add the macro's own share, which was not traced further.

2. The mend
===========

``guard_macro_pins`` (``flow/backend.tcl``) gives every SRAM input pin and
every gate that an SRAM output drives a ``sg13g2_antennanp`` of its own,
named ``pin_diode_`` with the pin's name, placed at the pin and legalized
with the other cells (flow/README.rst, section 10). The groute stage runs
it ahead of its antenna repair. The eco, eco2 and limits stages run it again
after their repairs, so that a diode follows its SRAM input onto the net of
a buffer put in front of it, and a new gate behind an SRAM output gets one.

In R29's groute stage the pass gave 2,996 pins a diode: 2,580 SRAM inputs
(1,654 of them tied by ``sg13g2_tielo`` or ``sg13g2_tiehi``, 888 driven by
buffers, 38 by other cells) and 416 gates behind SRAM outputs. Legalized,
the diodes at SRAM inputs stand 14.5 to 71.5 um from their pins, at a
median of 45.5 um (the 40 um keep-out in front of the pin edge), and those
at gates 1.8 to 27.0 um, at a median of 3.8 um (distances from pin to the
diode's centre, along x plus along y). The eco stage moved 250 diodes
to the nets of the buffers it put in front of SRAM inputs and added 3, eco2
moved 75, and the limits stage moved 33 and added 1: R29 holds 3,000
``pin_diode_`` cells, and 549 diodes of the antenna repair against R28's
653.

The self-test of ``make antenna-strict`` runs it on a GDS of one gate behind
300 um of Metal2 (``tests/cases/antenna_bare_gate.py``): it fails at 925.5
from Metal2, and passes with an n+ diffusion joined to the gate on Metal1.


3. R29
======

R29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a835cb6
with an empty build folder, 12 threads, from synthesis through GDS, views,
sign-off run S18, the project's own scripts and the views check. Before the
sign-off run started, the clone took 82755b6, which moves the open item from
``signoff/pending`` to ``tb/pending`` (signoff stops on two lists) and
changes no stage's input. The flow took 86 minutes to GDS (its stages' own
times) and S18 64 minutes, its DRC the longest check (3,843 s). The figures
are given in the following table (runs/r29_signoff_s18.txt).

.. list-table:: R29 against R28
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R28 (S17)
     - R29 (S18)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks passed, goals open
   * - Strict antenna reading (``make antenna-strict``)
     - 4 gates failing, worst 243.5 (R28 rebuilt)
     - 0 failing; 4 standing, worst 200.9
   * - Setup, slow corner
     - +0.1297 ns
     - +0.2547 ns
   * - Hold, fast corner (shift mode)
     - +0.0754 ns
     - +0.0796 ns
   * - Cell area
     - 1,472,910 um2
     - 1,489,978 um2 (goal 1,475,000)
   * - Workload power, clock network
     - 36.48 mW, 17.95 mW
     - 36.49 mW, 17.94 mW
   * - Placed cells
     - 69,138
     - 72,127
   * - Routed wire
     - 5.10 m
     - 5.12 m
   * - Static IR drop, VDD and VSS
     - 0.076%, 0.102%
     - 0.077%, 0.100%
   * - Core insertion and skew, clock report
     - 2.472 ns, 0.515 ns
     - 2.473 ns, 0.514 ns
   * - Lane insertion and skew, clock report
     - 1.317 to 1.468 ns, 0.345 to 0.386 ns
     - 1.326 to 1.469 ns, 0.348 to 0.395 ns
   * - Utilization, clock report
     - 53.00%
     - 53.33%
   * - Gray buses, slow corner, delay and skew
     - 1.032 ns, 0.231 ns
     - 1.152 ns, 0.224 ns
   * - Lane latency
     - 145.407 ns
     - 145.419 ns

Every other check of S18 passed: DRC with the kit's extra rules, LVS,
routing, ``check_antennas``, electrical rules (worst slew 0.570 ns at an
SRAM input against 0.595, capacitance 61.96 fF at an SRAM output against
64, fanout 8), clocks, crossings, equivalence, gate simulation, bench,
coverage and mutants. The project's own scripts gave OWN SIGNOFF PASS: scan
shift 16 of 16 chains, reset X check 0 unknown samples, and the strict
antenna reading, which ran in 1,413 s. The views check passed.


4. Cost
=======

The diodes cost area, and S18 shows no other cost. The 3,000
diodes take 16,330 um2 (5.44 um2 each), and the antenna repair put 104
fewer of its own. The cell area is 1,489,978 um2, 14,978 um2 (1.0%) over
release 1.1's goal of 1,475,000 um2, which R28 met by 2,090 um2. That goal
is the one open item (``tb/pending``), and R29 is therefore not a release:
``signoff run --release`` allows nothing open, and it was not run. The
die, the core and the 53% utilization target are unchanged (the clock
report reads 53.33%, within its point). Setup came out 0.125 ns better
than R28's and hold 0.004 ns better; the layout was placed and routed
anew, and these changes were not traced to a cause. Power is within
0.01 mW.

No area was recovered elsewhere to meet the goal: this change adds the
diodes only. One SRAM input diode is 5.44 um2, and R28's margin of 2,090
um2 would have held 384 of the 2,580.


5. Not done and weaknesses
==========================

- The strict reading takes 19 to 24 minutes on the full GDS (1,103 s on
  R28, 1,127 s on R29's route stage, 1,413 s on R29 beside sign-off). It
  runs in ``make signoff`` but not in ``make ci``, which runs only its
  self-test.
- A gate whose metal ratio is over 200 but at most 220 stands; R29 has
  four such gates, two in a clock gate clone
  (``u_sync_corr.g_history[2].u_gate.u_cell_clone_42``, 200.9 from Metal3)
  and two in a buffer (``wire27675``, 200.2 from Metal4). Both nets pass
  ``check_antennas``.
- The report names the instance over a gate, not its pin or net; for an
  SRAM the pin was found from the gate's place by hand on R28.
- 1,654 of the SRAM input diodes sit on tied inputs, whose tie cell is
  itself a diffusion on the net; they were put in all the same, since the
  rule is one diode at every input. They take 9,003 um2 of the 16,330.
- A diode whose gate is no longer driven by an SRAM after a repair stays on
  its net: R29 holds 3,000 ``pin_diode_`` cells for 2,996 guarded pins.
- The diodes at SRAM inputs stand up to 71.5 um from their pins, most of
  them beyond the keep-out. The route from pin to diode is left to the router; the strict
  reading on R29 found no SRAM net over the rule, but no rule of the flow
  keeps that route on Metal2.

