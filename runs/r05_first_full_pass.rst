..
   ---------------------------------------------------------------------------
   r05_first_full_pass.rst : first pass to GDS and the first full sign-off
   ---------------------------------------------------------------------------

==================================
R05 First pass to GDS and sign-off
==================================

The RTL of commit 864da59 (unchanged since) was taken through the clock tree, routing and
GDS with the back-end stages (flow/cts.tcl, flow/route.tcl, flow/finish.tcl),
on the placement of run P3, the first power grid (Metal5 over the SRAMs
only) and without port buffers. ``signoff run`` then read a copy of
6_final.odb, 6_final.gds and 1_synth.v (run S1). The project's own scripts
ran on the same database (``make own-signoff``).

Flow figures (slow corner setup, fast corner hold)::

  stage     cells   utilization  core_clk WNS  TNS      hold
  cts       79,144  55.39%       +0.076        0.000    +0.001
  groute    79,495  55.50%       -0.602        -0.602   +0.027
  route     79,495  55.50%       -0.149        -0.149   +0.003

Global routing ended with no overflow (Metal2 48.2%, Metal3 48.3%, Metal4
12.0%, Metal5 10.2% used), and detailed routing with no router DRC marker.

Sign-off S1 passed lock, design, size, bench, placement, grid, equiv,
coverage, crossings, macros, parasitics, corners, constrained, sdc,
exceptions, power, routing, mutants, gatesim, ir, lvs and rtl. It failed:

- structure: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant. They
  are by design (only OKAY and SLVERR are answered), and are now listed.
- antenna: 127 nets over the ratio (worst 400.39 on Metal3 at ``_218555_/B1``).
  The route stage repaired antennas only after global routing.
- electrical: 41 pins over the slew limit (worst 3.549 ns against 2.507),
  7 over capacitance (``u_sync_corr.power_valid`` at 398 fF against 300, and
  ring 5's ``A_DOUT[19]`` at 90.8 fF against 64), and 97 ports without a
  buffer. The place stage now buffers every port (commit 4f67e82).
- slack: setup -0.151 ns on 5 endpoints at the slow corner (from
  ``u_rs_dec.res_fail`` into ``u_rs_dec.fix_value``); hold -0.050 ns on up to
  22 scan-input endpoints in the functional mode; in the shift mode removal
  of ``ctrl_rst_n`` (-3.48 ns) and hold of -3.02 ns from core to control
  registers. The reset pins are now held inactive in shift by case analysis.
  The shift hold comes from the control tree, which in shift mode starts at
  the end of the core tree because the tree builder hung the clock mux's
  core_clk input on a core leaf (control registers clocked at 5.68 ns
  against a mean of 2.45 ns).
- clocks: one clock pin at 159 ps of slew at the typical corner (150), and
  port skew in the shift mode from the same cause.

The project's scripts on the same database: reset X check, scan shift
through all 16 chains, Gray buses (0.559 ns delay and 0.135 ns skew at the
slow corner, 0.230 and 0.053 at the fast) and lane latency (144.82 ns
against 214.5) passed. The clock report failed: core and control insertion
2.781 ns (2.7), skew 0.865 ns (0.6), lane skew 0.527 to 0.567 ns (0.5), and
utilization 55.53% (53 within a point).

What followed: the outline is now sized for 53% at the routed layout
(repair_growth 0.20, commit 634a5db), the power grid follows the plan with
Metal5 across the core (commit 2957c1f), the place stage buffers every port,
and the shift constraints hold the resets. A second pass with these has not
been routed yet.

The DRC check of S1 did not finish. The run's own process ended while the
kit's deck was still running (started about 10:15, ended by 11:20, cause not
found); its extra rule sets 1, 2, 3 and 5 had written reports with no marker,
and the main deck had written none. DRC therefore stands open.
