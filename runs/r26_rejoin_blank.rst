..
   ---------------------------------------------------------------------------
   r26_rejoin_blank.rst : aligner and blank mended, layouts R26 and R27
   ---------------------------------------------------------------------------

==========================================================
R26 and R27: aligner rejoin and detection blank mended
==========================================================

Three faults were found in the laid-out block (R25). This record gives the
mend of each, the testbench run that shows them, and the two layouts of
the mended RTL.

1. Faults and mends
===================

*Lane aligner.* ``brx_lane_align`` waited for every lane in
``lane_enable & lane_open``. ``brx_lane_rx`` raises ``lane_open`` as soon as
the core sees the lane side out of reset (or at once for an enable), while
the lane side accepts entries only once ``lane_open`` has passed its own
synchronizer. A marker in between was discarded while the aligner already
waited for it, and a lane reset flushed a held marker and left the lane
nothing to present. The window then ran its 50 us, counted the lane missing,
and the other lanes lost their words behind their held markers. The aligner
now waits for a lane only once it has presented a marker (``member``), except
after a core reset, where the first window waits for every open lane. A
rejoining marker that comes with no window open within 50 us of the last
opening belongs to that window's slot and passes without a new window. A
first version that used the 2 ms late interval for that rule failed the
bench's ``iq_pairing`` run: the bench's slots are 1.1 ms long, so a
rejoining lane's marker of the next slot passed before that slot's window
and its channel recorded the old slot count (1 instead of 2).

*Detection blank.* ``BLANK_M`` and ``BLANK_VD`` were 4N + 4 + 64 with a
``<=`` compare, so the first sample that could cross after a declaration was
n_p + 4N + 69. They are now 4N + 63, and n_p + 4N + 64, where the last data
symbol leaves the taps, may cross. The reference model blanked through
n_p + 4N + 64, one sample late, and now blanks through n_p + 4N + 63; the
seven existing cases regenerate byte-identical.

*Buffer-entry cut.* The written reason was false (an entry and its write
pointer change on the same lane edge). The constraint is unchanged; its
reason is now the two core edges (17.4 ns) that the pointer takes through
``u_wr_gray_sync`` against the 4.0 ns bound.

2. Testbench run ``rejoin_blank``
=================================

The run (the bench's twelfth, its limit) resets the core before each step.
Lane 1 is released 0.25, 1.5 and 2.5 lane periods before the markers' edge;
lane 0 is reset while its marker is held; lane 1 is enabled by a ``COMMIT``
half a lane period after the markers' edge. Each step wants ``MISS_COUNT``
0 and the six records of lanes 0, 2 and 3. The ``blank`` case wants both
bursts of every channel, the second peaking on the first sample that may
cross. On the RTL before the mend every step failed::

  BENCH FAIL: rejoin, lane 1 released 0.25 lane period before the markers: MISS_COUNT 1, expected 0
  BENCH FAIL: rejoin, lane 0 reset while its marker is held: MISS_COUNT 1, expected 0
  BENCH FAIL: rejoin, lane 1 enabled by a COMMIT half a lane period after the markers: MISS_COUNT 1, expected 0
  BENCH FAIL: blank: burst on channel 0 with its peak at sample 288 gave no record

With the aligner mend alone only the blank part failed, and with the blank
mend alone only the rejoin part. On the mended RTL the run passes (seeds 1
to 5), and ``signoff run --only lock,design,bench,coverage,mutants`` passes
with the same seven mutant survivors as before. The twelve runs took 47 to
58 s together, over the 40 s that signoff advises; the eleven earlier runs
already took about 50 s.

3. R26
======

R26 is ``make gds`` in a clean clone of e550db0 with an empty build folder,
12 threads, 63 minutes to GDS. The clone was then brought to 3d90a09, which
changes documents and the bench only (every flow stage stayed up to date),
for ``make signoff SIGNOFF_ARGS=--record`` (sign-off run S15).

.. list-table:: R26 by stage (the flow's own reports)
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
   * - placement (estimated)
     - 1,345,062
     - -0.778
     - -
   * - clock tree
     - 1,464,596
     - +0.072
     - +0.078
   * - global route
     - 1,466,761
     - -0.001
     - +0.072
   * - route, extracted
     - 1,466,761
     - -0.110
     - -0.039
   * - eco
     - 1,466,879
     - -0.079
     - +0.065
   * - eco2
     - 1,467,162
     - +0.098
     - +0.073
   * - limits
     - 1,467,285
     - +0.112
     - +0.043

S15 passed 28 checks, gate simulation of the new run on both netlists and
DRC with the kit's extra rules among them, and failed the goals check: hold
+0.04285 ns against +0.0546 ns, and the setup row of tb/pending, which
failed nothing (setup +0.11236 ns against +0.088 ns). The project's scripts
gave OWN SIGNOFF FAIL on the clock report: core skew 0.716 ns (1.854 to
2.571 ns) against 0.6 ns.

*Hold.* The limits stage put a ``sg13g2_buf_8`` (``limits1_drive_535455``)
on the 196 fF read-address net of ring 3 for its slew at the 5% margin.
That took the worst hold path, ``u_burst_demod.u_fetch.rd_addr[0]`` to
``g_ring[3]``'s ``A_ADDR[0]``, from +0.073 ns to +0.043 ns, and the stage
repaired no timing.

*Core skew.* The latest registers hang on ``clkbuf_leaf_25``, 628 um from
its driver ``clkbuf_6_19__f`` (a 360 fF net), and arrived at 2.571 ns
routed against at most 2.390 ns at global route. The next late clusters
were leaves 94, 108, 28, 24 and 38 (2.48 to 2.56 ns); the control registers
were the earliest at 1.854 ns.

4. R27
======

The limits stage now repairs both (392a25f, 839a1c2, 86d4e85, 37675ff),
each round reading the extracted layout with the 5% margin:

- Each round repairs hold to the routed repair's margin (0.065 ns) before
  it routes, and a layout under that margin gets a round of its own. The
  round that adds a buffer still reads the extracted wire on the driver's
  side, so the speed-up shows only in the next extraction: with the repair
  alone R27 still ended at +0.042 ns, with the extra round at +0.075 ns.
- While the core and control registers spread over more than 0.54 ns, up
  to two rounds hang the late clusters again (``retap_late_clusters``), put
  delay cells in front of the early leaves (``balance_leaves``), both with a
  0.54 ns window, and repair the setup misses of the changed clocks (margin
  0.09 ns). Hanging clusters alone (86d4e85) ended at 0.653 ns: two moved
  clusters loaded the net of ``clkbuf_leaf_372``, whose registers then came
  last.

R27 ran the limits stage of 37675ff on R26's database up to ``eco2``, in a
copy of R26's build folder (16 minutes). At 37675ff and at a7fbbfe every
stage before it is up to date by content, so ``make signoff`` of a7fbbfe in
a clean clone should build the same layout (threads pinned); that clean run
was not made. 9d29ae3 rewrote the stage's code without changing its
commands; its limits stage, run again on the same database, wrote the same
DEF (date lines aside) and the same reports. The sign-off run
S16 is ``make signoff SIGNOFF_ARGS=--record`` of a7fbbfe on it.

.. list-table:: R27's limits rounds (5% margin)
   :header-rows: 1

   * - Before round
     - Core and control registers (ns)
     - Hold (ns)
     - Edits of the round
   * - 1
     - 1.868 to 2.630
     - +0.063
     - 6 buffers at limits, 7 clusters hung again, 39 leaf delay cells,
       5 cells sized up for setup, 6 hold buffers
   * - 2
     - 1.904 to 2.549
     - +0.053
     - no cluster moved, 22 leaf delay cells, 3 hold buffers
   * - 3 (final, not run)
     - 1.939 to 2.549
     - +0.066
     - the stage warns that the spread is over its 0.54 ns target

Read without the margin, the final layout has setup +0.208 ns and hold
+0.072 ns in the flow. The project's clock report on R27 reads the core and
control registers at 1.925 to 2.488 ns: skew 0.562 ns against the limit of
0.6 ns and 1.0's 0.557 ns. The lane trees are R26's: lane skew at most
0.452 ns (lane 3) against 1.0's 0.450 ns.

.. list-table:: R25, R26 and R27
   :header-rows: 1

   * - Figure
     - R25 (S14)
     - R26 (S15)
     - R27 (S16)
   * - Setup, hold (ns)
     - +0.0103, +0.0677
     - +0.112, +0.0429
     - +0.208, +0.0720
   * - Cell area (um2)
     - 1,473,510
     - 1,470,938
     - 1,471,653
   * - Power, clock network (mW)
     - 36.27, 17.82
     - 36.28, 17.84
     - 36.37, 17.93
   * - Core insertion, skew (ns)
     - 2.542, 0.510
     - 2.571, 0.716
     - 2.488, 0.562
   * - Lane skew (ns)
     - 0.376
     - 0.452
     - 0.452
   * - Cells without diodes and fill
     - 68,842
     - 68,407
     - 68,477
   * - Clock delay cells, hold buffers
     - 123, 735
     - 71, 567
     - 132, 576

S16 gave SIGNOFF PASS: 29 checks passed (gate simulation of all twelve
runs on both netlists and DRC with the kit's extra rules among them) and
the goals check passed every goal of release 1.1 (setup +0.2076 ns, hold
+0.0720 ns at the fast corner in both modes, cell area 1,471,653 um2, die
5,510,516 um2, power 36.37 mW). The project's scripts gave OWN SIGNOFF PASS
(scan shift through all 16 chains, reset X check, Gray delay at most
1.125 ns and skew 0.226 ns, lane latency 145.421 ns, utilization 52.98%)
and the views check passed its 23 items. Static drop 0.077% (VDD, 0.92 mV)
and 0.113% (VSS, 1.35 mV). runs/r27_signoff_s16.txt excerpts the run, and
runs/signoff.csv is recorded from it. ``signoff run --release`` on R27 at
d832a6b, with that record, gave SIGNOFF PASS: 30 checks passed, the record
check among them (runs/r27_release.txt).

Not done: the quarter-step sweep of lane 1's release from 0.25 to 4 lane
periods was run at three points only (0.25, 1.5 and 2.5), and a rejoining
lane whose marker passes inside the bench's short slots is not tested. The
core skew target of the limits stage is read with the 5% margin and was not
reached (0.610 ns there); the clock report reads 0.562 ns.
