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
# Trees of the widest nets
# ===========================================================================
# Left to the repair of timing-driven global placement and to the electrical
# repair, the scan enable's 16,127 loads took 2,974
# buffers up to 20 deep, many of them driving one or two loads, and 351 mm
# of routed wire (R17); the core reset's 11,958 loads took 2,040. Each net
# with more than fanout_tree_min loads gets a tree here instead: its loads
# are cut by location into groups of at most the fanout limit, each group
# gets a buffer at its centre, and the buffers are grouped again level by
# level until the root's driver has at most the fanout limit of them. A
# level's buffers are sized for the span of what they drive
# (fanout_tree_cells in common.tcl). The repair below then mends what the
# widest spans leave over a limit. A buffer's output net takes the
# buffer's name with _net after it: R21 gave both the same name, which
# the written Verilog then declared twice, and Icarus refused the netlist.
proc build_fanout_tree {block net cells size name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set sinks [sink_locations $loads]
  set level 0
  set buffers 0
  while {[llength $sinks] > $size} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [bisect_sinks $sinks $size] {
      set inst [odb::dbInst_create $block $master ${name}_l${level}_$index]
      foreach sink $group {
        [lindex $sink 0] disconnect
      }
      drive_cluster $block $inst X $net ${name}_l${level}_${index}_net $group
      place_at_centroid $inst $group
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input {*}[mean_location $group]]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  return [list $buffers $level]
}

# Timing-driven global placement has already buffered these nets by the
# repair's rules. Its buffers on them are taken out first, and their loads
# go back onto the root net.
proc is_repair_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && [regexp {^(place|fanout|wire|load_slew|max_cap|max_length|rebuffer|split)[0-9]+$} [$inst getName]]}]
}

# The loads below a net through repair buffers, and those buffers.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      lappend buffers $inst
      lassign [loads_through_buffers [output_net $inst]] below inside
      lappend loads {*}$below
      lappend buffers {*}$inside
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc flatten_repair_tree {block net loads buffers} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  # Deepest first, so that each output net is empty when it goes.
  foreach inst [lreverse $buffers] {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] || [llength [$output getBTerms]]} {
      error "flatten_repair_tree: [$output getName] still has pins"
    }
    odb::dbNet_destroy $output
  }
}

# Roots: signal nets not driven by a repair buffer that drive one. Clock nets
# are left to the clock tree stages.
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_repair_buffer [$driver getInst]]} {
    continue
  }
  set count 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  if {$clock} {
    continue
  }
  if {$count > $fanout_tree_min} {
    lappend wide $net
    continue
  }
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_repair_buffer [$iterm getInst]]} {
      set drives_buffer 1
      break
    }
  }
  if {$drives_buffer && [llength [lindex [loads_through_buffers $net] 0]] > $fanout_tree_min} {
    lappend wide $net
  }
}

set report [open $build_dir/fanout_trees.txt w]
puts $report [format "%-40s %8s %16s %8s %7s" net loads "buffers before" after levels]
set index 0
foreach net $wide {
  lassign [loads_through_buffers $net] loads buffers
  flatten_repair_tree $block $net $loads $buffers
  lassign [build_fanout_tree $block $net $fanout_tree_cells $repair_max_fanout fanout_tree$index] count levels
  puts $report [format "%-40s %8d %16d %8d %7d" [$net getName] [llength $loads] [llength $buffers] $count $levels]
  incr index
}
close $report
puts [exec cat $build_dir/fanout_trees.txt]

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
