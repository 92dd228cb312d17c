..
   ---------------------------------------------------------------------------
   r28_first_window.rst : first window after a core reset mended, layout R28
   ---------------------------------------------------------------------------

==============================================================
R28: the first window after a core reset, and a clean build
==============================================================

The aligner mend of e550db0 left one case of its fault: until the first
window after a core reset was released, every open lane was waited for. This
record gives the cause, the mend, the bench run that shows it, and R28, the
layout of the mended RTL built by one clean ``make signoff``.

1. Fault and mend
=================

``brx_lane_align`` waited for ``taking_part & (member | ~started)``, and
``started`` was set only by the first release after a core reset. A lane that
opened after the core reset by its own reset's release or by a ``COMMIT``
enable, or that closed and reopened, was therefore waited for in the first
window although its marker could have been discarded by the lane side or
flushed by its reset. The window then ran its 50 us, counted the lane
missing, and the other lanes overflowed behind their held markers. The first
window can come long after the core reset, and lane resets and enables are
most common then (bring-up, converters that come up after the core).

The aligner now keeps a ``reopened`` flag for each lane, set while a counter
of core cycles since the aligner's reset is under 128 and no window has been
released, and cleared when the lane closes. The first window waits for
``member | reopened``. A lane with a running clock opens at most three lane
periods and five core cycles (206 ns) after the core reset ends, so every
lane that the core reset itself reopened is flagged, and a lane that opens
later takes part from the marker with which it rejoins, as it does after the
first window (specification 3.2, interface 5).

2. Testbench run ``first_window``
=================================

The run repeats the rejoin steps of ``rejoin_blank`` without the window of
markers alone, so that each step's markers, 20 us after a 100 ns core reset,
open the first window after that reset: lane 1 released one lane period
before the markers' edge, lane 1 disabled through the core reset and enabled
by a ``COMMIT`` a quarter lane period after the edge, lane 0 reset while its
marker is held, and lane 1 held in reset through the core reset and released
0.75 lane period before the edge. signoff allows twelve bench runs, so it is
an extra bench of the same top (``signoff/brx_top.toml``), which the
coverage and mutants checks run. On the RTL before the mend (d0c27da) every
step fails, shown here with ``+max_errors=100``::

  BENCH FAIL: first window, lane 1 released 1.00 lane period before the markers: MISS_COUNT 1, expected 0
  BENCH FAIL: first window, lane 1 released 1.00 lane period before the markers: burst on channel 0 with its peak at sample 176 gave no record
  BENCH FAIL: first window, lane 1 disabled through the core reset, enabled by a COMMIT 0.25 lane period after the markers: MISS_COUNT 1, expected 0
  BENCH FAIL: first window, lane 0 reset while its marker is held: MISS_COUNT 1, expected 0
  BENCH FAIL: first window, lane 1 held in reset through the core reset, released 0.75 lane period before the markers: MISS_COUNT 1, expected 0

On the mended RTL the run passes in 1.8 s. Release points of 0.5 to 1.5 lane
periods (lane 1 reset) and 0.5 to 1.25 (held through the core reset),
``COMMIT`` starts of 0, 0.25 and 0.5 lane period, and seeds 1 to 4 were also
run: each passes on the mended RTL and fails before it. ``signoff run --only
lock,design,bench,coverage,mutants`` on the two commits (cb77104) passed:
bench 20 of 20, coverage 3 of 3 (lines 99.4%, branches 97.5% by the bench's
own runs), mutants 2 of 2, with ``first_window`` passing in both of its
checks.

Not tested: a lane whose own reset is released within the 128 cycles, which
counts as reopened by the core reset, and a step in which lane 1's own
marker reaches the first window (it was discarded in every run, and its
records are optional).

3. R28
======

R28 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of cb77104
with an empty build folder, 12 threads, from synthesis through GDS, views,
sign-off run S17, the project's own scripts and the views check, with no
clone brought forward between stages. The flow took 83 minutes to GDS (its
stages' own times) and S17 about 60 minutes, its DRC with the kit's extra rules the longest
check (3,409 s). The twelve new aligner registers (14,342 clock pins
against R27's 14,330) lengthen the core clock's scan chains to 1,157 or
1,158 registers, from 1,156 or 1,157.

.. list-table:: R28 by stage (the flow's own reports, core clock)
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
   * - placement (estimated)
     - 1,345,702
     - -0.179
     - -
   * - clock tree
     - 1,465,034
     - +0.040
     - +0.083
   * - global route
     - 1,468,283
     - -0.093
     - +0.081
   * - route, extracted
     - 1,468,283
     - -0.057
     - -0.065
   * - eco
     - 1,468,332
     - +0.119
     - +0.057
   * - eco2
     - 1,468,840
     - +0.129
     - +0.079
   * - limits
     - 1,469,356
     - +0.130
     - +0.079

The limits stage ran its two clock rounds and stopped at its bound with the
core and control registers over 0.542 ns at the 5% margin, against its
0.540 ns target::

  core and control registers before round 1: 1.992 to 2.625 ns, spread 0.633 ns
  core and control registers before round 2: 1.992 to 2.535 ns, spread 0.542 ns
  WARNING: limits stage: core and control registers spread over 0.542 ns after 2 rounds, over the target of 0.540 ns

The clock report reads the same layout without the margin at 0.515 ns.
S17 gave SIGNOFF PASS with 29 checks passed, and the project's scripts OWN
SIGNOFF PASS (runs/r28_signoff_s17.txt). ``signoff run --release`` on R28
at e9391b0, which adds runs/signoff.csv recorded from S17, gave SIGNOFF PASS
(runs/r28_release.txt).

.. list-table:: R28 against R27, the layout of the earlier aligner
   :header-rows: 1

   * - Figure
     - R27 (S16)
     - R28 (S17)
   * - Setup slack, slow corner
     - +0.2076 ns
     - +0.1297 ns
   * - Hold slack, fast corner
     - +0.0720 ns
     - +0.0754 ns
   * - Cell area
     - 1,471,653 um2
     - 1,472,910 um2
   * - Workload power (clock network)
     - 36.37 (17.93) mW
     - 36.48 (17.95) mW
   * - Core and control insertion, skew
     - 2.488, 0.562 ns
     - 2.472, 0.515 ns
   * - Lane insertion, skew
     - 1.416, 0.452 ns
     - 1.468, 0.386 ns
   * - Gray delay, skew (slow)
     - 1.125, 0.226 ns
     - 1.032, 0.231 ns
   * - Lane latency
     - 145.421 ns
     - 145.407 ns
   * - Static IR drop, worse net
     - 0.113% (VSS)
     - 0.102% (VSS)

R28's worst setup path is inside the Reed-Solomon decoder
(``u_frame_asm.u_rs_dec.phase[4]`` to ``prior[5]``), and its worst hold path
is lane 0's capture register into its first buffer entry. The synthesized
netlist differs from R27's (51,612 cells against 51,684), so placement,
tree and routing differ throughout and the two layouts are not compared
path by path.
