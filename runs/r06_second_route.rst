..
   ---------------------------------------------------------------------------
   r06_second_route.rst : second routed layout with a rebuilt clock tree
   ---------------------------------------------------------------------------

==========================================
R06 Second route with a rebuilt clock tree
==========================================

Run R2 repeated the clock tree, routing and finish stages of R1 on the same
placement (P3), with the committed back-end stages of 1ad2763: the tree
rebuilt with the SRAM clock pins on the register tree and core and control
balanced, timing repair after the tree, and antenna repair after detailed
routing. The power grid, outline and port buffers of the later commits were
not in it.

Flow figures (``build/flow/route_timing.txt`` and the final timing with
extracted parasitics, one corner per session)::

  clock             setup       hold     (slow corner, extracted)
  core_clk          0.180      0.075
  ctrl_clk          4.102      0.320
  clock             setup       hold     (fast corner, extracted)
  core_clk          3.053      0.017
  lane_clk1        30.491      0.000

The router left no DRC marker and check_antennas found no violation (127
nets in R1). The layout has 81,238 cells at 56.01% of the core.

The project's scripts on R2 (``make clock-report gray-report lane-latency``):

.. list-table:: R1 against R2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - R1
     - R2
   * - Core and control insertion
     - 2.7 ns
     - 2.781 ns
     - 2.835 ns
   * - Core and control skew
     - 0.6 ns
     - 0.865 ns
     - 0.773 ns
   * - Worst lane skew
     - 0.5 ns
     - 0.567 ns
     - 0.438 ns
   * - Utilization
     - 53% within a point
     - 55.53%
     - 56.01%
   * - Gray delay and skew, slow
     - 4.0 / 1.0 ns
     - 0.559 / 0.135 ns
     - 0.557 / 0.159 ns
   * - Lane latency
     - 214.5 ns
     - 144.82 ns
     - 144.80 ns
   * - Setup WNS, slow, extracted
     - 0
     - -0.149 ns
     - +0.180 ns

The lane trees now meet their skew, and setup is met. The core tree still
misses: its earliest registers are reached at 2.06 ns and its latest at
2.84 ns over 13,136 registers spread across a 2.7 mm core. The next pass
adds the outline sized for 53%, the grid with Metal5 across the core and the
port buffers. The sign-off run on R2 (S2, ``build/signoff_full``) passed every check of
the functional mode, antennas, routing, LVS, IR, equivalence and gate
simulation. It failed slack and clocks in the shift mode (hold -2.90 ns on
180 endpoints, port skew 3.22 ns), because the tree builder hung the clock
muxes' core_clk inputs on a 24-buffer branch so that the control tree
arrives about 3 ns late in shift, and electrical (29 slew pins, one SRAM
output at 82.6 fF against 64, 56 unbuffered ports). DRC part 0 was still
running at the end of the session; the main deck and parts 1 to 5 found no
marker.
