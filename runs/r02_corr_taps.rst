..
   ---------------------------------------------------------------------------
   r02_corr_taps.rst : correlator taps from the first synthesis
   ---------------------------------------------------------------------------

================================
R02 CORR_TAPS from cell counts
================================

The correlator was synthesized alone (yosys ``synth`` and ABC on the slow
library, before scan and placement) at each allowed ``CORR_TAPS``, and the
whole block at 8 and 4 with the flow's synthesis (``make synth``).

.. list-table:: Cells for each setting
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``CORR_TAPS``
     - Correlator cells
     - Correlator flops
     - Block logic cells (no buffers, ties)
   * - 4
     - 22,661
     - 7,356
     - 60,970
   * - 8
     - 25,900
     - 7,464
     - 63,188
   * - 16
     - 27,689
     - 7,538
     - not run

Every setting is well above the plan's estimate of 32,000 placed cells, so
the smallest, 4, comes nearest and was chosen. At 4 taps a sample takes 4.1
cycles in the correlator, against the 7.19 that the highest sustained input
rate needs. The planned figure was low mainly because the specified register
history (4,928 bits after the review's exponent) and its muxes take about
15,000 cells, and the demodulator and decoders came to 9,400 and 12,400
cells against 6,500 and 7,400. The block's synthesized logic is within the
limits file's ceiling of 64,000 cells; the placed count with repair buffers
(75,337) is not, and stands in signoff/pending.
