..
   ---------------------------------------------------------------------------
   r04_first_bench.rst : first runs of the bench on the complete RTL
   ---------------------------------------------------------------------------

==============================
R04 Bench on the complete RTL
==============================

``signoff run signoff/brx_top.toml --only lock,design,bench,coverage,mutants``
was run on commit 3fab0a9 (signoff 1.6d). Every check passed::

  PASS  bench        19 of 19 items passed, 32 s
  PASS  coverage     3 of 3 items passed, 37 s
  PASS  mutants      2 of 2 items passed, 345 s
  figures: bench_clear_cycles=6137

An earlier run, before the bench's order check was settled, failed the
lane_reset and iq_pairing runs::

  fail run/test=lane_reset: BENCH FAIL: record of channel 1 whose burst ended
  at 898558.9 ns follows one that ended at 904007.5 ns

The cause lay in the interface text, not the RTL. With the 80-sample peak
search an M burst is declared up to ten samples after its last sample, so its
record can follow a burst of another channel that ended later. The interface
now states that records leave in the order in which the bursts became ready,
and the bench orders its expectations by the later of the last sample and the
peak plus 80 samples.

Before commit 864da59 the bench also found ``THRESH`` resetting to 0x20
instead of 0x30, with M bursts misdetected (class 2 at position 131 where
class 0 at 147 was expected on channel 3 of the workload case).

Mutants: 27 of 30 were caught over all modules and 15 of 20 in control logic
(bars 26 and 14). The survivors and their reading are listed in
tb/README.rst. Coverage reached the 90% bars for lines and branches.

The workload run's clear time was 6,137 cycles against the 8,200 limit. It
moves by a few hundred cycles with the random word order (6,329 in another
build). The eleven runs took 23 to 26 s of CPU together against the 40 s
budget.
