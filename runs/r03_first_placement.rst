..
   ---------------------------------------------------------------------------
   r03_first_placement.rst : first placements of the full design
   ---------------------------------------------------------------------------

=========================
R03 First placements
=========================

The flow was run from synthesis to legal placement (``make place``) three
times as the RTL was completed. Timing is at slow_1p08V_125C with scan flops,
5% derates and 3% uncertainty, and ideal clocks.

Run P1 placed 81,203 cells at 54.16% and missed core_clk by 2.99 ns. Its
worst paths ended in the correlator's power accumulator::

  Startpoint: u_sync_corr.diff_valid$_DFF_PN0_
  Endpoint: u_sync_corr.power_delta[24]$_DFFE_PN0P_
            -2.99   slack (VIOLATED)

P1 used an unfinished correlator. The finished unit, committed in 864da59,
pipelines the power update, and none of its paths fails in P3. The floorplan's flat growth factor of 1.25 was replaced by the scan
flops' exact extra area from the netlist plus 10% for repair and the tree,
because P1 overshot the utilization.

Run P3, on commit 4082f05, placed 75,337 cells at 52.61% and missed core_clk
by 0.116 ns on three endpoints, within the 0.43 ns (5% of the period) allowed
at placement::

  clock          WNS (ns)     TNS (ns)  violators
  core_clk         -0.116       -0.254          3
  ctrl_clk          1.079        0.000          0
  lane_clk0        28.868        0.000          0

The three paths run from lane 3's out-of-reset synchronizer through the
aligner's round robin into lane 1's head register. The flow's own rule check
(``make check-floorplan``) and ``make ci-flow`` pass on P3, and
``signoff run --early`` gives PARTIAL with lock, sdc, constrained and
exceptions passing.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P1
     - P3
   * - core_clk WNS (ns)
     - -2.993
     - -0.116
   * - core_clk TNS (ns)
     - -114.972
     - -0.254
   * - Utilization
     - 54.16%
     - 52.61%
   * - Placed cells
     - 81,203
     - 75,337

.. image:: layout_place.png
   :width: 600

The picture (``scripts/layout_picture.py``) shows P3 with cells coloured by
unit: lane receivers orange, aligner and writer yellow, correlator green,
demodulator vermilion, decoders and queue pink, register file blue, rings and
queue dark grey, keep-outs light grey, repair buffers mid grey.
