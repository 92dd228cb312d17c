# ---------------------------------------------------------------------------
# clock_slow_leaf.tcl : one overloaded leaf of lane 3's tree
# ---------------------------------------------------------------------------
# expect: CLOCK lane_clk3.insertion FAIL
# The clock net of one lane 3 register carries 20 pF, so that register's
# clock arrives late enough to break the lane's insertion limit.

set pins [all_registers -edge_triggered -clock_pins -clock [get_clocks lane_clk3]]
set_load 20.0 [get_nets -of_objects [lindex $pins 0]]
