# ---------------------------------------------------------------------------
# place.tcl : electrical repair, legal placement and timing at placement
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_1_global_place.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ===========================================================================
# Port buffers
# ===========================================================================
# Every port that switches gets a buffer of its own next to its pin. The
# case analysis on test_mode hides it from buffer_ports, so it is buffered by
# name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 \
  -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# ===========================================================================
# Repair and legalization
# ===========================================================================
estimate_parasitics -placement
repair_electrical

detailed_placement
check_placement
global_connect

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set report [open $build_dir/place_timing.txt w]
puts $report [format "%-28s %12d" "placed cells" $cells]
puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" violators]
# A search frees the paths of the one before, so each is read at once.
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set worst [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-12s %10.3f %12.3f %10d" $clock $wns $tns [llength $paths]]
}
close $report
puts [exec cat $build_dir/place_timing.txt]

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/place_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $build_dir/place_hold_paths.txt

save_stage 3_place
