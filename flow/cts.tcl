# ---------------------------------------------------------------------------
# cts.tcl : clock trees, core and control balance, timing repair
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl

# ===========================================================================
# Tree queries
# ===========================================================================
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net behind a clock pin's mux, or the pin's own net without one.
proc tree_root_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm S] ne "NULL"} {
      return [output_net $inst]
    }
  }
  return $net
}

# Register clock pins below a net, through buffers, and through clock gates
# unless gated is 0. Muxes end the walk. Each entry is {iterm gated}.
proc tree_sinks {net {gated 1} {through_gate 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_tree_buffer $inst]} {
      if {[output_net $inst] ne "NULL"} {
        lappend sinks {*}[tree_sinks [output_net $inst] $gated $through_gate]
      }
    } elseif {[is_clock_gate $inst]} {
      if {$gated && [output_net $inst] ne "NULL"} {
        lappend sinks {*}[tree_sinks [output_net $inst] $gated 1]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm $through_gate]
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Minimum, mean and maximum late arrival of a list of {iterm gated}.
proc arrival_range {sinks} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach sink $sinks {
    set time [arrival [lindex $sink 0]]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set sum [expr {$sum + $time}]
  }
  return [list $low [expr {$sum / max(1, [llength $sinks])}] $high]
}

# ===========================================================================
# Tree edits
# ===========================================================================
# The nearest leaf net of the buffer tree under root that has room for one
# more load within the fanout limit. Gated branches are never used.
proc nearest_leaf_net {root iterm} {
  global cts_cluster_size
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$load getInst]
      if {[is_tree_buffer $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend nets [output_net $inst]
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
        incr registers
      }
    }
    if {$registers == 0 || $loads >= $cts_cluster_size} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Delay cells in front of the given loads of a net, placed at the first of
# them, until the sinks' mean has moved by shift (ns). The largest cell that does not overshoot is
# taken each time, so the last step is one buffer.
proc delay_branch {block load_iterms sinks shift name} {
  global balance_cells balance_tolerance
  set start [lindex [arrival_range $sinks] 1]
  lassign [[[lindex $load_iterms 0] getInst] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set count 0
  foreach cell $balance_cells {
    while {1} {
      set before [lindex [arrival_range $sinks] 1]
      set remaining [expr {$shift - ($before - $start)}]
      if {$remaining < $balance_tolerance} {
        return $count
      }
      set pins {}
      foreach iterm $load_iterms {
        lappend pins [get_pins [$iterm getName]]
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${name}_$count -net_name ${name}_${count}_clk
      estimate_parasitics -placement
      # The tool appends a number to the names, so the cell is found by pin.
      set inst [[driver_of [[lindex $load_iterms 0] getNet]] getInst]
      set step [expr {[lindex [arrival_range $sinks] 1] - $before}]
      if {$step > $remaining + $balance_tolerance} {
        # Too long: take it out again and try the next smaller cell.
        set input [[$inst findITerm A] getNet]
        set output [output_net $inst]
        foreach load [$output getITerms] {
          if {![$load isOutputSignal]} {
            $load connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      incr count
      set load_iterms [list [$inst findITerm A]]
    }
  }
  return $count
}

# Registers below the root nets by the net that clocks them, each group with
# the pins that a delay cell goes in front of: the input of the tree buffer
# that drives the net, or the registers themselves on a root net.
proc leaf_drivers {root_nets} {
  global cts_cluster_size
  set leaves {}
  set nets $root_nets
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend nets [output_net $inst]
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend registers [list $load 0]
      }
    }
    if {![llength $registers]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [is_tree_buffer [$driver getInst]]} {
      lappend leaves [list [[$driver getInst] findITerm A]] $registers
    } elseif {[llength $registers] <= $cts_cluster_size} {
      lappend leaves [lmap register $registers {lindex $register 0}] $registers
    }
  }
  return $leaves
}

# Delay cells in front of every leaf buffer whose registers arrive more than
# window before the latest register below the root nets. A cell is taken
# only where its nominal delay fits, so no leaf passes the latest one.
proc balance_leaves {root_nets window name} {
  global balance_cells balance_delays balance_tolerance
  set count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set leaves [leaf_drivers $root_nets]
    set latest -1e9
    set ranges {}
    foreach {loads registers} $leaves {
      set range [arrival_range $registers]
      lappend ranges $loads $range
      set latest [expr {max($latest, [lindex $range 2])}]
    }
    set floor [expr {$latest - $window}]
    set inserted 0
    foreach {loads range} $ranges {
      lassign $range low mean high
      set needed [expr {min($floor - $low, $latest - $high)}]
      foreach cell $balance_cells delay $balance_delays {
        if {$delay <= $needed + $balance_tolerance} {
          lassign [[[lindex $loads 0] getInst] getLocation] x y
          set pins {}
          foreach load $loads {
            lappend pins [get_pins [$load getName]]
          }
          insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${name}_$count -net_name ${name}_${count}_clk
          incr count
          incr inserted
          break
        }
      }
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $count
}

# ===========================================================================
# Clock report
# ===========================================================================
# Late arrival at the slow corner of every register clock pin, by clock.
# Core and control are also taken together, since they are timed as one.
proc report_clock_groups {file title} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set core [tree_sinks [tree_root_net $block core_clk]]
  set ctrl [tree_sinks [tree_root_net $block ctrl_clk]]
  set groups [list core_clk $core ctrl_clk $ctrl "core and ctrl" [concat $core $ctrl]]
  foreach lane {0 1 2 3} {
    lappend groups lane_clk$lane [tree_sinks [tree_root_net $block lane_clk$lane]]
  }
  set macros {}
  foreach {iterm net_name} $macro_clock_pins {
    lappend macros [list $iterm 0]
  }
  lappend groups "SRAM clock pins" $macros

  set report [open $file w]
  puts $report "Clock arrival at the slow corner, late, $title (ns)"
  puts $report ""
  puts $report [format "%-18s %8s %10s %8s %8s %8s" group sinks earliest mean latest skew]
  foreach {name sinks} $groups {
    lassign [arrival_range $sinks] low mean high
    puts $report [format "%-18s %8d %10.3f %8.3f %8.3f %8.3f" $name [llength $sinks] $low $mean $high \
      [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}

# ===========================================================================
# Database
# ===========================================================================
load_stage $build_dir/3_place.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

# ===========================================================================
# Macro clock pins off the tree
# ===========================================================================
# The tree builder gives macros a tree of their own, which clocked the rings
# apart from the registers that capture their read data. Their clock pins
# are taken off before the tree and hung on the register tree after it.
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
# Trees
# ===========================================================================
# Leaf clusters are themselves clustered twice more, so that each buffer
# drives up to eight children. A binary tree over the core's 1,000 leaf
# clusters, with buffers every 100 um, was 0.8 ns deeper.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_levels $cts_cluster_levels \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_corner_parasitics

# The tree builder puts buffers over the macros. They are made legal before
# any arrival is measured, since moving them later spread the core tree by
# another 0.17 ns.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Macro clock pins on the register tree
# ===========================================================================
foreach {iterm net_name} $macro_clock_pins {
  set leaf [nearest_leaf_net [$block findNet $net_name] $iterm]
  $iterm connect $leaf
  puts "[$iterm getName] -> [$leaf getName]"
}
estimate_parasitics -placement

# ===========================================================================
# Core branches
# ===========================================================================
# The tree builder hangs the clock gates on a short tree of their own, and
# the gated branches then arrive up to 0.5 ns after the plain registers. The
# branch to the plain registers is delayed until the two ranges share their
# middle, which narrows the core spread without raising its latest arrival.
set core_net [tree_root_net $block core_clk]
set core_sinks [tree_sinks $core_net]
set gated_sinks [lsearch -all -inline -index 1 $core_sinks 1]
set plain_sinks [lsearch -all -inline -index 1 $core_sinks 0]
lassign [arrival_range $gated_sinks] gated_low gated_mean gated_high
lassign [arrival_range $plain_sinks] plain_low plain_mean plain_high
set core_shift [expr {(($gated_low + $gated_high) - ($plain_low + $plain_high)) / 2.0}]
puts [format "core: plain %.3f to %.3f ns, gated %.3f to %.3f ns, shift %.3f ns" \
  $plain_low $plain_high $gated_low $gated_high $core_shift]

set register_branches {}
foreach load [$core_net getITerms] {
  set inst [$load getInst]
  if {![$load isOutputSignal] && [is_tree_buffer $inst]} {
    set below [tree_sinks [output_net $inst]]
    if {[llength [lsearch -all -index 1 $below 0]] > 0 && [llength [lsearch -all -index 1 $below 1]] == 0} {
      lappend register_branches $load
    }
  }
}
if {$core_shift > $balance_tolerance && [llength $register_branches]} {
  set cells [delay_branch $block $register_branches $plain_sinks $core_shift core_balance]
  puts "core register branch: $cells delay cells"
}

# Leaves that still arrive early get a delay cell each, which narrows the
# register tree's own spread.
set cells [balance_leaves [list $core_net] $leaf_window core_leaf]
puts "core leaves: $cells delay cells"
estimate_parasitics -placement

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
set ctrl_loads [lsearch -all -inline -not [$ctrl_net getITerms] [driver_of $ctrl_net]]
set cells [delay_branch $block $ctrl_loads $ctrl_sinks $ctrl_shift ctrl_balance]
puts "control root: $cells delay cells"

# ===========================================================================
# Lane balance
# ===========================================================================
foreach lane {0 1 2 3} {
  set cells [balance_leaves [list [tree_root_net $block lane_clk$lane]] $lane_leaf_window lane${lane}_leaf]
  puts "lane $lane leaves: $cells delay cells"
}
estimate_parasitics -placement
report_clock_groups $build_dir/cts_clocks_built.txt "tree as built, before repair"

# ===========================================================================
# Timing repair with the tree
# ===========================================================================
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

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
report_stage_timing $block $build_dir/cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/cts_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/cts_hold_paths.txt

save_stage 4_cts
