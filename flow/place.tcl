# ---------------------------------------------------------------------------
# place.tcl : electrical repair, legal placement and timing at placement
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/clock_tree.tcl
load_stage $build_dir/3_1_global_place.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ===========================================================================
# Shared ties
# ===========================================================================
# The floorplan gives every tied pin a tie of its own, which global
# placement puts beside it. Here the tied pins of each tie cell are cut into
# groups of at most the fanout limit within tie_group_span of each other,
# and each group keeps one tie at its centre; the other ties go. The pins
# tied and the ties kept are written to ties.txt.
proc share_ties {block master_name size span report} {
  set dbu [$block getDbUnitsPerMicron]
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      # A tie that drives a port keeps its own pins.
      if {[llength [[output_net $inst] getBTerms]]} {
        continue
      }
      lappend ties $inst
      foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
    }
  }
  set pins [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set unit [lindex [split [$inst getName] "./"] 0]
    if {$unit eq [$inst getName]} {
      set unit "(top level)"
    }
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {[*]} pin
    dict incr pins [format "%-34s %-16s %-22s" [[$inst getMaster] getName] $pin $unit]
  }
  set groups [bisect_sinks [sink_locations $loads] $size [expr {$span * $dbu}]]
  if {[llength $groups] > [llength $ties]} {
    error "share_ties: [llength $groups] groups of $master_name pins but only [llength $ties] ties"
  }
  foreach group $groups tie [lrange $ties 0 [expr {[llength $groups] - 1}]] {
    set net [output_net $tie]
    foreach load $group {
      [lindex $load 0] connect $net
    }
    place_at_centroid $tie $group
  }
  foreach tie [lrange $ties [llength $groups] end] {
    set net [output_net $tie]
    if {[llength [$net getITerms]] != 1} {
      error "share_ties: [$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts $report "$master_name: [llength $loads] tied pins, [llength $ties] ties before, [llength $groups] after"
  puts $report [format "  %-34s %-16s %-22s %6s" cell pin unit pins]
  foreach key [lsort [dict keys $pins]] {
    puts $report [format "  %s %6d" $key [dict get $pins $key]]
  }
  puts $report ""
}

set report [open $build_dir/ties.txt w]
foreach master {sg13g2_tielo sg13g2_tiehi} {
  share_ties $block $master $repair_max_fanout $tie_group_span $report
}
close $report
puts [exec cat $build_dir/ties.txt]

# ===========================================================================
# Port buffers
# ===========================================================================
# Every port that switches gets a buffer of its own next to its pin. The
# case analysis on test_mode hides it from buffer_ports, so it is buffered by
# name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 \
  -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# The repair sees test_mode as a constant and leaves its 16 loads on one
# buffer, so the loads are split by location among copies of it.
set port_net [[$block findBTerm test_mode] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set buffered [output_net $port_buffer]
set loads [lsearch -all -inline -not [$buffered getITerms] [driver_of $buffered]]
set index 0
foreach group [lrange [bisect_sinks [sink_locations $loads] $repair_max_fanout] 1 end] {
  incr index
  set copy [odb::dbInst_create $block [$port_buffer getMaster] test_mode_port_buffer_$index]
  [$copy findITerm A] connect $port_net
  drive_cluster $block $copy X $buffered test_mode_buffered_$index $group
  place_at_centroid $copy $group
}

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
