..
   ---------------------------------------------------------------------------
   r08_clock_gating.rst : clock gating of every enabled register bank
   ---------------------------------------------------------------------------

==================================================
R08 Clock gating of every enabled register bank
==================================================

This record gives the reason for the RTL change after the freeze at 864da59,
and the checks that were run again on the changed RTL.

Reason
======

The clock report on R4 measured core and control insertion at 3.501 ns
(limit 2.7) and skew at 0.818 ns (limit 0.6), with about 4,600 balance
delay cells in the core tree. Sign-off run S4 found two clock pins at
239 ps of slew at the typical corner (limit 150)::

  fail slew/func/typ_1p20V_25C: 238.55 ps (at most 150),
       u_sync_corr.g_history[0].line[12]$_DFF_PN0_/CLK; 2 of 14324 pins over

The cause was structural. Only the lane buffer entries and the tap history
were gated (72 gates, 41% of the flops). Each history gate, a size-1
``sg13g2_slgcp_1`` clocked near the root, drove about 616 registers through
five levels of its own tree, and the rest of the core was padded with delay
cells to meet those branches. The specification asks for clock gating
throughout, so every register bank that loads under a shared enable now sits
behind a ``brx_clock_gate``, and the flow clones each gate per placed cluster
(specification sections 4.1 and 4.2).

Change
======

The function is unchanged cycle for cycle. Each gated bank lost its enable
multiplexers, and each gate's enable is the bank's load condition. The
gates of the frame assembler, the decoders and the register file also open
while their domain is in reset. The following table gives the flops behind
a gate in the synthesized netlist (``make synth``, counted at each
register's clock pin).

.. list-table:: Flops behind a clock gate
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Flops
     - Gated
     - Share
   * - Sync correlator
     - 7,356
     - 6,716
     - 91.3%
   * - Frame assembler and decoders
     - 1,803
     - 1,717
     - 95.2%
   * - Burst demodulator
     - 1,911
     - 1,150
     - 60.2%
   * - Lane receivers
     - 1,354
     - 1,088
     - 80.4%
   * - Sample writer
     - 637
     - 564
     - 88.5%
   * - Register file
     - 576
     - 263
     - 45.7%
   * - Ring ports
     - 416
     - 384
     - 92.3%
   * - Output queue
     - 210
     - 148
     - 70.5%
   * - Lane aligner
     - 60
     - 37
     - 61.7%
   * - Block
     - 14,325
     - 12,067
     - 84.2%

The rest load on every cycle (CORDIC, interpolator and product stages), are
synchronizers, Gray pointers or lane capture registers, or are small control
registers of their own enable.

Synthesis now writes the netlist without ABC's buffers, which the floorplan
removed before. The following table compares the synthesized netlists.

.. list-table:: Synthesized netlist
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 864da59
     - Gated RTL
   * - ABC buffers in the netlist
     - 64,176
     - 0 (51,808 removed)
   * - sign-off ``synth_cells``
     - 125,148
     - 51,950 (``make synth``)
   * - Logic cells without buffers and ties
     - 60,970
     - 51,939
   * - Logic area
     - 1,142,292 um2
     - 1,065,038 um2
   * - Clock gates
     - 72
     - 257

Checks run again
================

On the merged RTL, ``signoff run --only design,bench,coverage`` passed
(``build/signoff/merged_bench``): bench 19 of 19 items, clear time 6,137
cycles as before, coverage passed. The runs took 66 s together on a loaded
machine, against an aim of 40 s. ``--only mutants`` passed
(``build/signoff/merged_mutants``, 508 s) with these survivors::

  survivor 14 (all): rtl/brx_demod_decide.sv:98: ...g_estimate[2].stored_theta is never reset
  survivor 16 (all): rtl/brx_cordic.sv:83: ...g_stage[5].y_next[10] stuck at 0
  survivor 17 (all): rtl/brx_timing_loop.sv:47: ...late_valid inverted in 'late_valid && cor_flags[FLAG_REPORT]'
  survivor 18 (all): rtl/brx_sync.sv:16: g_lane[0].u_lane_rx.u_open_sync.stage1 is never reset
  survivor 92 (control): rtl/brx_rs_dec.sv:195: u_frame_asm.u_rs_dec.room stuck at 1
  survivor 97 (control): rtl/brx_rs_dec.sv:453: the case match for 'OMEGA: begin' stuck at 1
  survivor 105 (control): rtl/brx_frame_asm.sv:61: ...dm_valid stuck at 1 in 'dm_valid && dm_first'

Survivors 14 and 17 are new. Neither changes an output in function: the
unreset estimate of 14 is read only behind its valid flag, which the same
store sets (an induction proof on a copy of ``brx_demod_decide``, not kept in
the repository), and the extra step pulses of 17 are overwritten before the
step is applied (shown by simulation of all eleven runs, without a proof).
tb/README.rst, section 6, gives the reading of every survivor. A repeat on
the bench with shorter marker waits (8c096fc) caught 26 of 30 over all
modules, exactly the bar, with one set aside, and 17 of 20 in control logic.
``--only gatesim`` ran every bench run on the
synthesized netlist from three random starts and from all ones and passed
(11 of 12 items, ``build/signoff/merged_gatesim``). Its final-netlist item
could not run before a routed layout existed and is counted as failed there.
Equivalence and gate simulation of the routed netlist are part of the
sign-off run on the new layout.
