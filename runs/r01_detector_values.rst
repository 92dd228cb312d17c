..
   ---------------------------------------------------------------------------
   r01_detector_values.rst : correlator values from the reference model
   ---------------------------------------------------------------------------

=====================================
R01 Detector values from the model
=====================================

The reference model (``python3 model/gen_cases.py``) was run on the six bench
cases with the detector values of the plan: a detection gain of 32, products
shifted towards minus infinity, a peak search over four samples and blanking
for 4N + 4 samples after the peak. ``--as-written`` repeats that run.

Of 95 bursts sent, 59 were missed or misplaced, 182 false detections were
made, and 15 records differed in other fields. Four causes were found. Noise
products below one step became -1, so that noise alone built a correlation.
G = 32 let noise of 30 LSB cross 162 times in 10^6 samples. A burst's first
taps crossed up to 70 samples before its peak, so a four-sample search
declared it early. Blanking ended while the burst's data still filled the
history, which crossed again and hid the next burst.

The specification (section 3.5) now rounds towards zero, resets ``THRESH`` to
0x30, searches 80 samples and blanks 4N + 64 samples. The correlator's author
found the second and third causes independently in a unit bench (30 of 30
bursts found after the change, none before at G = 32).

.. list-table:: Model runs over the six cases
   :header-rows: 1
   :widths: 40 20 20 20

   * - Values
     - Missed or misplaced
     - False detections
     - Other differences
   * - Plan's
     - 59
     - 182
     - 15
   * - Plan's, product rounding only reverted
     - 56
     - 87
     - -
   * - Plan's, peak search only reverted
     - 46
     - 46
     - -
   * - Specification's
     - 0
     - 0
     - 0

Not checked: noise above 30 LSB per component, where noise-only channels
cross even at G = 48 (model estimate).
