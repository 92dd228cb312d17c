# ---------------------------------------------------------------------------
# gray_slow_bit.tcl : one slow Gray bit, for the Gray report self-test
# ---------------------------------------------------------------------------
# expect: GRAY lane 2 wr_gray FAIL: delay
# Bit 3 of lane 2's write pointer drives 5 pF, as a long detour would, so
# its delay and the bus skew exceed their limits at both corners.

set launch {g_lane[2].u_lane_rx.wr_gray[3]$_DFFE_PN0P_}
set_load 5.0 [get_nets -of_objects [get_pins "$launch/Q"]]
