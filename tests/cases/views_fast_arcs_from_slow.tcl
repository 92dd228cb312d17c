# ---------------------------------------------------------------------------
# views_fast_arcs_from_slow.tcl : fast timing model with slow-corner arcs
# ---------------------------------------------------------------------------
# expect: VIEWS liberty.fast.ports FAIL
# The fast view keeps its own header but carries the slow view's arcs, as a
# model written with several corners loaded does.
dict set liberty fast arcs [dict get $liberty slow arcs]
