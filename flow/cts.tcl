# ---------------------------------------------------------------------------
# cts.tcl : clock trees, core and control balance, timing repair
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/chains.tcl

# ===========================================================================
# Database
# ===========================================================================
load_stage $build_dir/3_2_gates.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_clock_wire_rc
estimate_parasitics -placement

# ===========================================================================
# Macro clock pins off the tree
# ===========================================================================
# The tree builder gives macros a tree of their own, which clocked the rings
# apart from the registers that capture their read data. Their clock pins
# are taken off before the tree and hung on the upper tree after it.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_ports [$net getName]] >= 0} {
      lappend macro_clock_pins $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_clock_pins] / 2}]"

# ===========================================================================
# Clock mux test inputs off the tree
# ===========================================================================
# In shift mode every domain is clocked from core_clk through its mux's A1
# input. The tree builder took those inputs for sinks and balanced them
# against the register tree with a chain of 24 buffers, so that the control
# registers arrived 3 ns after the core registers in shift mode. They are
# taken off before the tree and hung on the core tree after the balance, at
# the arrival that gives each domain the same offset to the core registers
# in shift mode as in function.
set mux_test_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm S] eq "NULL" || ![string match *clk_mux.u_cell [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm A1]
  lappend mux_test_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock mux test inputs taken off: [expr {[llength $mux_test_pins] / 2}]"

# ===========================================================================
# Trunk
# ===========================================================================
# The core tree starts at the centre of its register mass, taken as the
# middle of the registers' bounding box, where the farthest register is
# nearest: the mean location lay 180 um further south and put the latest
# register 0.11 ns later. A chain of placed buffers runs there from the
# core_clk pin on the north edge, and one buffer at its end feeds the tree
# builder. Below it the gates and the plain leaf buffers are sinks alike.
# Own upper trees of placed buffers below the trunk, with four and sixteen
# regions, each put the latest register 0.3 to 0.6 ns later, from the long
# wires between their levels.
set core_root [tree_root_net $block core_clk]
set core_centre [sink_span_centre [tree_sinks $core_root]]
set core_tap [build_trunk $block core_clk $core_centre $trunk_buffer $trunk_spacing]
set core_loads [lsearch -all -inline -not [$core_tap getITerms] [driver_of $core_tap]]
set tree_nets [build_upper_tree $block $core_tap $core_loads $upper_tree_fanouts $trunk_buffer core_clk_upper]
puts [format "core trunk to (%.1f, %.1f) um, %d loads" \
  [expr {[lindex $core_centre 0] / 1000.0}] [expr {[lindex $core_centre 1] / 1000.0}] [llength $core_loads]]

set ctrl_root [tree_root_net $block ctrl_clk]
lappend tree_nets $ctrl_root

# Lane trees as before: the root behind each mux and the nets behind the
# lane's entry gates, which get a tree only when listed.
foreach lane {0 1 2 3} {
  set lane_root [tree_root_net $block lane_clk$lane]
  lappend tree_nets $lane_root
  foreach load [$lane_root getITerms] {
    if {![$load isOutputSignal] && [is_clock_gate [$load getInst]]} {
      lappend tree_nets [output_net [$load getInst]]
    }
  }
}

# ===========================================================================
# Trees
# ===========================================================================
# Leaf clusters are themselves clustered twice more, so that each buffer
# drives up to eight children. A binary tree over the core's 1,000 leaf
# clusters, with buffers every 100 um, was 0.8 ns deeper.
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf $cts_root_buffer \
  -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_sink_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_levels $cts_cluster_levels \
  -macro_clustering_size $cts_cluster_size \
  -macro_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -repair_clock_nets
set_corner_parasitics
set_clock_wire_rc
puts "tree buffers copied for the fanout limit: [split_wide_nets $block $cts_cluster_size]"

# The tree builder puts buffers over the macros. They are made legal before
# any arrival is measured, since moving them later spread the core tree by
# another 0.17 ns.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage 4_1_tree

# ===========================================================================
# Macro clock pins on the upper tree
# ===========================================================================
# Each SRAM clock pin goes on the nearest trunk or upper tree net with room
# for one more load, so that it never loads a leaf.
foreach {iterm net_name} $macro_clock_pins {
  set net [nearest_upper_net [$block findNet $net_name] $iterm]
  $iterm connect $net
  puts "[$iterm getName] -> [$net getName]"
}
estimate_parasitics -placement

# ===========================================================================
# Core leaves
# ===========================================================================
set core_sinks [tree_sinks $core_root]
lassign [arrival_range [lsearch -all -inline -index 1 $core_sinks 1]] gated_low gated_mean gated_high
lassign [arrival_range [lsearch -all -inline -index 1 $core_sinks 0]] plain_low plain_mean plain_high
puts [format "core: plain %.3f to %.3f ns, gated %.3f to %.3f ns" $plain_low $plain_high $gated_low $gated_high]

# Leaves that the tree builder left more than the window before the latest
# register get one delay cell each.
set cells [balance_leaves [list $core_root] $leaf_window core_leaf]
puts "core leaves: $cells delay cells"
estimate_parasitics -placement
report_budget $build_dir/cts_budget.txt $core_tap [tree_sinks $core_root]

# ===========================================================================
# Core and control balance
# ===========================================================================
# ctrl_clk and core_clk are timed as synchronous clocks, so their trees must
# arrive together. The control tree is the shorter one, and delay cells go
# between its mux and its first buffer until it sits in the middle of the
# core range.
lassign [arrival_range $core_sinks] core_low core_mean core_high
set ctrl_net [tree_root_net $block ctrl_clk]
set ctrl_sinks [tree_sinks $ctrl_net]
lassign [arrival_range $ctrl_sinks] ctrl_low ctrl_mean ctrl_high
set ctrl_shift [expr {(($core_low + $core_high) - ($ctrl_low + $ctrl_high)) / 2.0}]
puts [format "control: %.3f to %.3f ns against core %.3f to %.3f ns, shift %.3f ns" \
  $ctrl_low $ctrl_high $core_low $core_high $ctrl_shift]
# The cells go in front of the mux's A0 input, so that they delay the
# control pin only and not the test path through A1.
set ctrl_mux [[driver_of $ctrl_net] getInst]
set cells [delay_branch $block [list [$ctrl_mux findITerm A0]] $ctrl_sinks $ctrl_shift ctrl_balance]
puts "control root: $cells delay cells"

# ===========================================================================
# Lane balance
# ===========================================================================
foreach lane {0 1 2 3} {
  set cells [balance_leaves [list [tree_root_net $block lane_clk$lane]] $lane_leaf_window lane${lane}_leaf]
  puts "lane $lane leaves: $cells delay cells"
}
estimate_parasitics -placement

# ===========================================================================
# Clock mux test inputs on the core tree
# ===========================================================================
# The control registers are balanced to the core registers in function, so
# their mux's A1 input is given the arrival of its A0 input, and every path
# between control and core is timed in shift as in function. A lane's
# registers lie (mean - A0 arrival) behind its mux input, and its A1 input
# is given the arrival that puts their mean at the core registers' mean,
# against which sign-off times the ports in shift mode. Each A1 input goes
# on the core tree net that arrives before its target at the least cost,
# with delay cells for the rest.
lassign [arrival_range $core_sinks] core_low core_mean core_high
set core_tree_nets [core_tree_nets $core_root]
foreach {iterm net_name} $mux_test_pins {
  set mux [$iterm getInst]
  set a0_arrival [arrival [$mux findITerm A0]]
  if {[output_net $mux] eq $ctrl_net} {
    set target $a0_arrival
  } else {
    lassign [arrival_range [tree_sinks [output_net $mux]]] low mean high
    set target [expr {$core_mean - ($mean - $a0_arrival)}]
  }
  set tap [test_input_tap $core_tree_nets $iterm $target]
  $iterm connect $tap
  estimate_parasitics -placement
  regsub -all {[^A-Za-z0-9_]+} [$mux getName] _ name
  # With one leaf stage more below the gates, the tree reaches the west
  # band later, and no net within reach of a lane mux arrives by its
  # target: the lane inputs landed on leaf nets 1.0 ns late. Such an input
  # gets a chain of trunk buffers of its own from the nearest trunk net.
  if {[arrival $iterm] > $target + $balance_tolerance} {
    $iterm disconnect
    set tap [trunk_branch $block $iterm $trunk_buffer $trunk_spacing core_clk_trunk_${name}]
    $iterm connect $tap
    estimate_parasitics -placement
  }
  set shift [expr {$target - [arrival $iterm]}]
  set cells [delay_branch $block [list $iterm] [list [list $iterm 0]] $shift ${name}_test]
  puts [format "%s A1: target %.3f ns, on %s, %d delay cells, arrival %.3f ns" [$mux getName] \
    $target [$tap getName] $cells [arrival $iterm]]
}
estimate_parasitics -placement
report_clock_groups $build_dir/cts_clocks_built.txt "tree as built, before repair"
report_tree_cells $build_dir/cts_tree_cells_built.txt "tree as built, before repair"

# ===========================================================================
# Chains by clock leaf
# ===========================================================================
# The chains keep their registers and ends, so chains.txt stands
# (order_chains_by_leaf in chains.tcl).
order_chains_by_leaf $block $build_dir/cts_chain_order.txt
puts [exec cat $build_dir/cts_chain_order.txt]

# ===========================================================================
# Timing repair with the tree
# ===========================================================================
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_electrical
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_case_analysis [get_ports $scan_enable]
repair_hold_clear_of_synchronizers $block $hold_margin -allow_setup_violations

# ===========================================================================
# Legal placement
# ===========================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement
global_connect

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
report_clock_groups $build_dir/cts_clocks.txt "after repair and legal placement"
report_tree_cells $build_dir/cts_tree_cells.txt "after repair and legal placement"
report_budget $build_dir/cts_budget_final.txt $core_tap [tree_sinks $core_root]

# Worst setup slack into the clock gates' enables, in function.
set_case_analysis 0 [get_ports $scan_enable]
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set worst [find_timing_paths -to $enable_pins -corner slow -path_delay max -sort_by_slack -group_path_count 1]
set report [open $build_dir/cts_gate_enables.txt w]
puts $report [format "clock gate enables: %d pins, worst setup slack %.3f ns (slow)" [llength $enable_pins] \
  [get_property [lindex $worst 0] slack]]
close $report
unset_case_analysis [get_ports $scan_enable]
puts [exec cat $build_dir/cts_gate_enables.txt]

# Worst slew at a register or gate clock pin, every clock.
set worst_slew 0.0
set worst_pin ""
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == CLK"]
foreach port {core_clk ctrl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  foreach sink [tree_sinks [tree_root_net $block $port]] {
    lappend clock_pins [get_pins [[lindex $sink 0] getName]]
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $build_dir/cts_clock_slew.txt w]
puts $report [format "worst clock pin slew: %.3f ns at %s (slow, placement parasitics)" $worst_slew $worst_pin]
close $report
puts [exec cat $build_dir/cts_clock_slew.txt]
report_stage_timing $block $build_dir/cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/cts_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/cts_hold_paths.txt

save_stage 4_cts
