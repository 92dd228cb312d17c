# ---------------------------------------------------------------------------
# brx_top.shift.sdc : scan shift constraints of brx_top
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock
# ===========================================================================
set shift_period      40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Uncertainty
set setup_fraction    0.03
set hold_uncertainty  0.05
set_clock_uncertainty -setup [expr {$setup_fraction * $shift_period}] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Mode
# ===========================================================================

# test_mode = 1 turns every clock mux to core_clk and passes each reset pin
# straight to its domain, so one clock shifts every chain.
set_case_analysis 1 [get_ports test_mode]

# scan_en = 1 selects the scan inputs and opens every clock gate for shifting.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive while it shifts. With test_mode
# set, the pins reach the registers' reset inputs directly, so a reset edge
# during shift would clear the chains; none is timed in this mode.
set reset_inputs      [get_ports {core_rst_n ctrl_rst_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}]
set_case_analysis 1 $reset_inputs

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================
set input_driver      sg13g2_buf_4
set output_load       0.010
set derate            0.05

set_driving_cell -lib_cell $input_driver -pin X [all_inputs]
set_load $output_load [all_outputs]

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind [expr {1.0 - $derate}]
  set_timing_derate -late $kind [expr {1.0 + $derate}]
}

# ===========================================================================
# Ports
# ===========================================================================
# Every data pin that a register of the shift clock launches or captures is
# timed on core_clk, the tester's clock. ctrl_clk and the lane clock pins are
# shut off at the muxes, and the two test pins are held above.
source /opt/signoff/sdc.tcl

set shift_fraction    0.40
set shift_delay       [expr {$shift_fraction * $shift_period}]
set shift_reference   [at_mean_arrival core_clk]

# Inputs
set lane_inputs       [get_ports {lane0_* lane1_* lane2_* lane3_*}]
set axil_inputs       [get_ports -filter "direction == input" s_axil_*]
set axis_inputs       [get_ports m_axis_tready]
set scan_inputs       [get_ports scan_in*]

foreach inputs [list $lane_inputs $axil_inputs $axis_inputs $scan_inputs] {
  set_input_delay {*}$shift_reference -max $shift_delay $inputs
  set_input_delay {*}$shift_reference -min 0.0 $inputs
}

# Outputs
set_output_delay {*}$shift_reference -max $shift_delay [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 [all_outputs]
