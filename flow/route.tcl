# ---------------------------------------------------------------------------
# route.tcl : global route with repair, detailed route, antennas, fill
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/clock_tree.tcl
set step $::env(BRX_ROUTE_STEP)

# ===========================================================================
# Global route
# ===========================================================================
if {$step eq "global"} {
  set block [load_routing_stage $build_dir/4_cts.odb]

  # The router is allowed to finish with overflow so that the congestion
  # report is written. The stage then stops on it below.
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/groute_congestion.rpt -verbose

  # Repair with routed parasitics
  estimate_parasitics -global_routing
  report_stage_timing $block $build_dir/groute_timing_before_repair.txt

  # Leaf balance on global-route parasitics
  # The clock tree stage estimates every clock net on Metal4 and Metal5, but
  # the leaf nets route on the lower layers, and the weak gate and leaf
  # stages came out slower than estimated where their loads are largest:
  # R13 read the core at 1.919 to 2.440 ns at the clock tree stage and at
  # 1.971 to 2.693 ns routed (skew 0.721 ns), where global-route parasitics
  # gave 1.933 to 2.627 ns. The leaves are balanced again here on those, in
  # two rounds, each read on global-route parasitics and edited on placement
  # estimates, with the new cells routed before the next reading.
  # The control registers are balanced with the core ones. The clock tree
  # stage moves the control tree as a whole to the middle of the core range,
  # and this balance then raised the core's early leaves alone: R14 routed
  # its control registers at 1.986 to 2.273 ns and its core registers at
  # 2.045 to 2.739 ns, so that a control register was the earliest of all.
  # An edit opens an incremental route, and a reading closes it and routes
  # the new cells, so that each reading sees every cell routed.
  set ::route_open 0
  proc close_incremental_route {} {
    if {$::route_open} {
      global_route -end_incremental -allow_congestion
      set ::route_open 0
    }
    estimate_parasitics -global_routing
  }
  set ::clock_tree_before_edit {
    estimate_parasitics -placement
    if {!$::route_open} {
      global_route -start_incremental
      set ::route_open 1
    }
  }
  set ::clock_tree_refresh close_incremental_route
  set_propagated_clock [all_clocks]
  set report [open $build_dir/groute_balance.txt w]
  foreach {ports window} [list {core_clk ctrl_clk} $leaf_window lane_clk0 $lane_leaf_window \
                            lane_clk1 $lane_leaf_window lane_clk2 $lane_leaf_window \
                            lane_clk3 $lane_leaf_window] {
    set roots [lmap port $ports {tree_root_net $block $port}]
    set sinks {}
    foreach root $roots {
      lappend sinks {*}[tree_sinks $root]
    }
    set before [arrival_range $sinks]
    set moved {0 0}
    if {[llength $ports] > 1} {
      set moved [retap_late_clusters $roots $window]
    }
    set cells [balance_leaves $roots $window [lindex $ports 0]_route_leaf 2]
    close_incremental_route
    set sinks {}
    foreach root $roots {
      lappend sinks {*}[tree_sinks $root]
    }
    set after [arrival_range $sinks]
    puts $report [format "%-18s %3d delay cells, %.3f to %.3f ns before, %.3f to %.3f ns after, %d clusters hung again (%d tried)" \
      [join $ports +] $cells [lindex $before 0] [lindex $before 2] [lindex $after 0] [lindex $after 2] \
      [lindex $moved 0] [expr {[lindex $moved 0] + [lindex $moved 1]}]]
  }
  close $report
  puts [exec cat $build_dir/groute_balance.txt]
  repair_electrical
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
  unset_case_analysis [get_ports $scan_enable]
  repair_hold_clear_of_synchronizers $block $hold_margin -allow_setup_violations
  # Timing repair resizes and adds buffers, so the limits are checked again.
  repair_electrical

  global_route -start_incremental
  guard_macro_pins $block
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/groute_congestion_repair.rpt

  # Antennas
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement
  global_connect

  estimate_parasitics -global_routing
  report_stage_timing $block $build_dir/groute_timing.txt
  report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/groute_setup_paths.txt
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build_dir/groute_hold_paths.txt
  save_stage 5_1_groute

  # The congestion report lists one entry for each overflowing edge.
  set overflow 0
  foreach file {groute_congestion.rpt groute_congestion_repair.rpt} {
    if {[file exists $build_dir/$file]} {
      incr overflow [llength [regexp -all -inline {violation} [exec cat $build_dir/$file]]]
    }
  }
  if {$overflow > 0} {
    error "global route left $overflow overflowing edges, see $build_dir/groute_congestion_repair.rpt"
  }
}

# ===========================================================================
# Detailed route
# ===========================================================================
if {$step eq "detailed"} {
  set block [load_routing_stage $build_dir/5_1_groute.odb]
  global_route -congestion_iterations $congestion_iterations -allow_congestion

  # Diodes go in before fill, while there is still room for them.
  set antenna_nets [detailed_route_with_antennas $block route]

  # Fill
  # Plain fill cells carry only the supply rails, so they go in after routing.
  filler_placement $fill_cells
  global_connect
  check_placement

  estimate_parasitics -global_routing
  report_stage_timing $block $build_dir/route_timing.txt
  save_stage 5_route

  # Antenna violations left here go on to the repair stage, which routes
  # every net again with antenna rounds of its own. The gated layout R5 kept
  # one net over the rule after three rounds.
  puts "antenna violations carried to the repair stage: $antenna_nets"
  check_route route
}
