# ---------------------------------------------------------------------------
# brx_top.func.sdc : functional-mode constraints of brx_top
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# Core clock
set core_period       8.695
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Control clock
# ctrl_clk is core_clk divided by two outside the block with rising edges
# aligned, so it is created on its own pin with a rising edge at 0 and is
# timed against core_clk both ways.
set ctrl_period       [expr {2 * $core_period}]
create_clock -name ctrl_clk -period $ctrl_period \
  -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]

# Lane clocks
set lane_period       54.107
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}

# Uncertainty
set setup_fraction    0.03
set hold_uncertainty  0.05
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {$setup_fraction * $period}] $clock
  set_clock_uncertainty -hold $hold_uncertainty $clock
}

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Mode
# ===========================================================================

# test_mode = 0 selects the lane and control pins at the clock muxes. Left
# free, each lane mux would carry core_clk and its own unrelated lane clock
# into every lane register, so the flow holds it too.
set_case_analysis 0 [get_ports test_mode]

# Signoff's func mode holds scan_en low. The flow leaves it free, so that the
# scan enable tree is buffered and timed with the rest.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# Interfaces
# ===========================================================================
source /opt/signoff/sdc.tcl

# Mean clock arrival at the registers, once the tree is built
foreach clock [all_clocks] {
  set reference([get_name $clock]) [at_mean_arrival $clock]
}

# ---------------------------------------------------------------------------
# AXI4-Lite slave and interrupt (ctrl_clk)
# ---------------------------------------------------------------------------
set axil_fraction     0.65
set axil_delay        [expr {$axil_fraction * $ctrl_period}]
set axil_inputs       [get_ports -filter "direction == input" s_axil_*]
set axil_outputs      [get_ports -filter "direction == output" {s_axil_* ctrl_irq}]

set_input_delay  {*}$reference(ctrl_clk) -max $axil_delay $axil_inputs
set_input_delay  {*}$reference(ctrl_clk) -min 0.0 $axil_inputs
set_output_delay {*}$reference(ctrl_clk) -max $axil_delay $axil_outputs
set_output_delay {*}$reference(ctrl_clk) -min 0.0 $axil_outputs

# ---------------------------------------------------------------------------
# AXI4-Stream master (core_clk)
# ---------------------------------------------------------------------------
set axis_fraction     0.45
set axis_delay        [expr {$axis_fraction * $core_period}]
set axis_inputs       [get_ports m_axis_tready]
set axis_outputs      [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$reference(core_clk) -max $axis_delay $axis_inputs
set_input_delay  {*}$reference(core_clk) -min 0.0 $axis_inputs
set_output_delay {*}$reference(core_clk) -max $axis_delay $axis_outputs
set_output_delay {*}$reference(core_clk) -min 0.0 $axis_outputs

# ---------------------------------------------------------------------------
# Converter lanes (lane_clkN at the pins)
# ---------------------------------------------------------------------------
set lane_early        0.0
set lane_late         11.0

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_*"]
  set_input_delay -clock lane_clk$lane -max $lane_late $lane_inputs
  set_input_delay -clock lane_clk$lane -min $lane_early $lane_inputs
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains 0 to 3 hold lanes 0 to 3, chain 4 the control domain and chains 5
# to 15 the core. Each chain's pins are timed on the clock of its domain.
set scan_fraction     0.40
set chain_clocks {
  lane_clk0 lane_clk1 lane_clk2 lane_clk3 ctrl_clk
  core_clk  core_clk  core_clk  core_clk  core_clk  core_clk
  core_clk  core_clk  core_clk  core_clk  core_clk
}

set chain 0
foreach clock $chain_clocks {
  set scan_delay  [expr {$scan_fraction * [get_property [get_clocks $clock] period]}]
  set scan_input  [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay  {*}$reference($clock) -max $scan_delay $scan_input
  set_input_delay  {*}$reference($clock) -min 0.0 $scan_input
  set_output_delay {*}$reference($clock) -max $scan_delay $scan_output
  set_output_delay {*}$reference($clock) -min 0.0 $scan_output
  incr chain
}

# Scan enable in the flow
if {![info exists ::SIGNOFF_MODE]} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$reference(core_clk) -max [expr {$scan_fraction * $core_period}] $scan_enable
  set_input_delay {*}$reference(core_clk) -min 0.0 $scan_enable

  # scan_en is launched on core_clk and also reaches the lane clock gates and
  # lane scan flops. It is static in function, so those paths get one core
  # period from the pin instead of an edge pair of unrelated clocks.
  set lane_clocks [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
  set_max_delay $core_period -ignore_clock_latency -from $scan_enable -to $lane_clocks
  set_false_path -hold -from $scan_enable -to $lane_clocks
}

# ===========================================================================
# Lane crossings
# ===========================================================================
# Every path between a lane clock and core_clk starts or ends at one of the
# registers below. Each is bounded to the crossing limit with clock latency
# left out, and its hold check is cut because the two edges never keep a
# fixed phase.
set crossing_limit    4.0

foreach lane {0 1 2 3} {
  set receiver   "g_lane\[$lane\].u_lane_rx"
  set lane_clock [get_clocks lane_clk$lane]
  set core_clock [get_clocks core_clk]

  # Write pointer into the core. It is Gray coded, so the bound keeps the
  # bits of one step together and the synchronizer sees at most one of them
  # in flight.
  set to [get_pins "$receiver.u_wr_gray_sync.stage1*/D"]
  set_max_delay $crossing_limit -ignore_clock_latency -from $lane_clock -to $to
  set_false_path -hold -from $lane_clock -to $to

  # Read pointer into the lane, Gray coded like the write pointer.
  set to [get_pins "$receiver.u_rd_gray_sync.stage1*/D"]
  set_max_delay $crossing_limit -ignore_clock_latency -from $core_clock -to $to
  set_false_path -hold -from $core_clock -to $to

  # Buffer entries into the core read port. An entry and the write pointer
  # that exposes it change on the same lane edge, and both paths are held to
  # the crossing limit. The core loads the entry only after that pointer has
  # passed both stages of u_wr_gray_sync, at least two core edges (17.4 ns)
  # after the first stage could see it, so the entry is stable whenever it is
  # captured.
  set from [get_cells "$receiver.g_entry*.stored*"]
  set_max_delay $crossing_limit -ignore_clock_latency -from $from -to $core_clock
  set_false_path -hold -from $from -to $core_clock

  # Lane status into the core, a level that changes only at a lane reset or
  # its release and passes a two-stage synchronizer.
  set to [get_pins "$receiver.u_lane_up_sync.stage1*/D"]
  set_max_delay $crossing_limit -ignore_clock_latency -from $lane_clock -to $to
  set_false_path -hold -from $lane_clock -to $to

  # Port enable into the lane, a static level behind a two-stage
  # synchronizer.
  set to [get_pins "$receiver.u_open_sync.stage1*/D"]
  set_max_delay $crossing_limit -ignore_clock_latency -from $core_clock -to $to
  set_false_path -hold -from $core_clock -to $to
}

# ===========================================================================
# Resets
# ===========================================================================
# Each reset pin is asynchronous and, with test_mode low, reaches only reset
# synchronizers, which assert at once and release on their own clock. The pin
# is bounded like a crossing and has no hold check.
set reset_pins        [get_ports {core_rst_n ctrl_rst_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}]
set_max_delay $crossing_limit -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
