# ---------------------------------------------------------------------------
# clock_gates.tcl : clock gates cloned onto placed register clusters
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/clock_tree.tcl

load_stage $build_dir/3_place.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_clock_wire_rc

# ===========================================================================
# Gates and their registers
# ===========================================================================
set core_root [tree_root_net $block core_clk]
set ctrl_root [tree_root_net $block ctrl_clk]

set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}

set sizes_before {}
foreach gate $gates {
  set net [output_net $gate]
  lappend sizes_before [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
}

# ===========================================================================
# Leaf buffers, gate clones and branch buffers
# ===========================================================================
# Every core and control register sits two cells below the upper tree: a
# leaf buffer that drives a cluster of at most eight registers within the
# leaf load, and above it a clock gate, or for a plain register a branch
# buffer, that drives at most eight leaf buffers within the gate load. A
# gate whose leaf buffers need more than one such group is cloned, one
# clone per group at the group's centre; each clone takes the original's
# GATE, SCE and CLK nets, and the original keeps the first group. Lane
# gates keep a tree from the tree builder and are cloned only for more than
# a cluster of registers.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set branch_master [[ord::get_db] findMaster $branch_buffer]
set leaf_index [dict create core_clk 0 ctrl_clk 0]

# Leaf buffers on the load clusters of a list of register clock pins that
# now hang on net: each cluster moves to the output of a new leaf buffer at
# its centre, whose input stays unconnected. Returns the buffers' inputs as
# {iterm x y}.
proc leaf_buffers_for {block port net registers} {
  global leaf_master leaf_index
  set inputs {}
  foreach cluster [load_clusters [sink_locations $registers]] {
    set index [dict get $leaf_index $port]
    dict incr leaf_index $port
    set buffer [odb::dbInst_create $block $leaf_master ${port}_leaf_$index]
    drive_cluster $block $buffer X $net ${port}_leaf_${index}_net $cluster
    place_at_centroid $buffer $cluster
    lappend inputs [$buffer findITerm A]
  }
  return [sink_locations $inputs]
}

# Groups of leaf buffer inputs that one gate or branch buffer drives.
proc leaf_groups {inputs} {
  global gate_max_fanout gate_max_load leaf_input_capacitance
  return [load_clusters $inputs $gate_max_fanout $gate_max_load $leaf_input_capacitance]
}

set clones 0
set cloned_gates 0
set gate_leaf_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates {
  set gclk [output_net $gate]
  if {$gclk eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$gclk getITerms] [driver_of $gclk]]
  if {![llength $loads]} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq $core_root || $clock_net eq $ctrl_root} {
    set port [expr {$clock_net eq $core_root ? "core_clk" : "ctrl_clk"}]
    set inputs [leaf_buffers_for $block $port $gclk $loads]
    incr gate_leaf_buffers [llength $inputs]
    set groups [leaf_groups $inputs]
    foreach input [lindex $groups 0] {
      [lindex $input 0] connect $gclk
    }
  } elseif {[llength $loads] > $lane_gate_cluster_size} {
    set groups [bisect_sinks [sink_locations $loads] $lane_gate_cluster_size \
      [expr {$lane_gate_cluster_span * $dbu}]]
  } else {
    continue
  }
  place_at_centroid $gate [lindex $groups 0]
  if {[llength $groups] == 1} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    drive_cluster $block $clone GCLK $gclk "[$gclk getName]_clone_$index" $group
    place_at_centroid $clone $group
    lappend gates $clone
    incr clones
  }
}
puts "clock gates cloned: $cloned_gates, clones: $clones, gate leaf buffers: $gate_leaf_buffers"

# The plain core and control registers get leaf buffers of the same load,
# and branch buffers of the same size as a gate's output stage above them,
# so that a plain register sits as many stages below the tree as a gated
# one.
set plain_leaf_buffers 0
set branch_buffers 0
foreach {root port} [list $core_root core_clk $ctrl_root ctrl_clk] {
  set registers {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  set inputs [leaf_buffers_for $block $port $root $registers]
  incr plain_leaf_buffers [llength $inputs]
  set index 0
  foreach group [leaf_groups $inputs] {
    set buffer [odb::dbInst_create $block $branch_master ${port}_branch_$index]
    [$buffer findITerm A] connect $root
    drive_cluster $block $buffer X $root ${port}_branch_${index}_net $group
    place_at_centroid $buffer $group
    incr index
    incr branch_buffers
  }
}
puts "plain leaf buffers: $plain_leaf_buffers, branch buffers: $branch_buffers"

# ===========================================================================
# Enable buffering and legal placement
# ===========================================================================
# The GATE and SCE nets now reach every clone, and the electrical repair
# buffers them to the fanout limit.
estimate_parasitics -placement
repair_electrical

detailed_placement
check_placement
global_connect

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
set report [open $build_dir/gates.txt w]
puts $report [format "%-34s %8s %8s" "" before after]
set sizes_after {}
foreach gate $gates {
  set loads 0
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        incr loads [expr {[llength [[output_net $inst] getITerms]] - 1}]
      } else {
        incr loads
      }
    }
  }
  lappend sizes_after $loads
}
# Estimated loads: of the leaf buffers (register clock pins) and of the
# gates and branch buffers (leaf buffer inputs).
set largest_leaf_load 0.0
set largest_group_load 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [regexp {^(core|ctrl)_clk_leaf_[0-9]+$} $name]
  set group [expr {[regexp {^(core|ctrl)_clk_branch_[0-9]+$} $name]
                   || ([is_clock_gate $inst] && [[[$inst findITerm CLK] getNet] getName] in
                       [list [$core_root getName] [$ctrl_root getName]])}]
  if {!$leaf && !$group} {
    continue
  }
  set net [output_net $inst]
  set sinks [sink_locations [lsearch -all -inline -not [$net getITerms] [driver_of $net]]]
  if {![llength $sinks]} {
    continue
  }
  if {$leaf} {
    set largest_leaf_load [expr {max($largest_leaf_load, [cluster_load $sinks])}]
  } else {
    set largest_group_load [expr {max($largest_group_load, [cluster_load $sinks $leaf_input_capacitance])}]
  }
}
puts $report [format "%-34s %8d %8d" "clock gates" [llength $sizes_before] [llength $sizes_after]]
puts $report [format "%-34s %8d %8d" "gated registers" [tcl::mathop::+ {*}$sizes_before] [tcl::mathop::+ {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "largest gate (registers)" \
  [tcl::mathfunc::max {*}$sizes_before] [tcl::mathfunc::max {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "gate leaf buffers" 0 $gate_leaf_buffers]
puts $report [format "%-34s %8d %8d" "plain leaf buffers" 0 $plain_leaf_buffers]
puts $report [format "%-34s %8d %8d" "branch buffers" 0 $branch_buffers]
puts $report [format "%-34s %8s %8.1f" "largest leaf load, estimate (fF)" "" [expr {1000 * $largest_leaf_load}]]
puts $report [format "%-34s %8s %8.1f" "largest gate load, estimate (fF)" "" [expr {1000 * $largest_group_load}]]
puts $report ""
puts $report "leaf load $leaf_max_load pF, fanout $leaf_max_fanout, leaf buffer $leaf_buffer"
puts $report "gate load $gate_max_load pF, fanout $gate_max_fanout, branch buffer $branch_buffer"
close $report
puts [exec cat $build_dir/gates.txt]

save_stage 3_2_gates
