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
# Clones
# ===========================================================================
# Each core and control gate drives its registers itself, so its registers
# are cut into clusters of the leaf load, and each cluster gets a gate at its
# centre. The original keeps the first cluster, and each clone takes the
# original's GATE, SCE and CLK nets. Lane gates keep a tree from the tree
# builder and are cloned only for more than a cluster of registers.
set clones 0
set cloned_gates 0
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates {
  set gclk [output_net $gate]
  if {$gclk eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$gclk getITerms] [driver_of $gclk]]
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq $core_root || $clock_net eq $ctrl_root} {
    set clusters [load_clusters [sink_locations $loads]]
  } elseif {[llength $loads] > $lane_gate_cluster_size} {
    set clusters [bisect_sinks [sink_locations $loads] $lane_gate_cluster_size \
      [expr {$lane_gate_cluster_span * $dbu}]]
  } else {
    continue
  }
  place_at_centroid $gate [lindex $clusters 0]
  if {[llength $clusters] == 1} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    drive_cluster $block $clone GCLK $gclk "[$gclk getName]_clone_$index" $cluster
    place_at_centroid $clone $cluster
    lappend gates $clone
    incr clones
  }
}
puts "clock gates cloned: $cloned_gates, clones: $clones"

# ===========================================================================
# Plain leaf buffers
# ===========================================================================
# The plain core and control registers get leaf buffers on clusters of the
# same load as a gate's, so that every register sits one leaf driver below
# the tree.
set leaf_buffers 0
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
foreach {root port} [list $core_root core_clk $ctrl_root ctrl_clk] {
  set registers {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  set index 0
  foreach cluster [load_clusters [sink_locations $registers]] {
    set buffer [odb::dbInst_create $block $leaf_master ${port}_leaf_$index]
    [$buffer findITerm A] connect $root
    drive_cluster $block $buffer X $root ${port}_leaf_${index}_net $cluster
    place_at_centroid $buffer $cluster
    incr index
    incr leaf_buffers
  }
}
puts "plain leaf buffers: $leaf_buffers"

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
set largest_load 0.0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] || [string match *_clk_leaf_* [$inst getName]]} {
    set net [output_net $inst]
    set sinks [sink_locations [lsearch -all -inline -not [$net getITerms] [driver_of $net]]]
    if {[llength $sinks] && [llength $sinks] <= $leaf_max_fanout} {
      set largest_load [expr {max($largest_load, [cluster_load $sinks])}]
    }
  }
}
puts $report [format "%-34s %8d %8d" "clock gates" [llength $sizes_before] [llength $sizes_after]]
puts $report [format "%-34s %8d %8d" "gated registers" [tcl::mathop::+ {*}$sizes_before] [tcl::mathop::+ {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "largest gate (registers)" \
  [tcl::mathfunc::max {*}$sizes_before] [tcl::mathfunc::max {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "plain leaf buffers" 0 $leaf_buffers]
puts $report [format "%-34s %8s %8.1f" "largest leaf load, estimate (fF)" "" [expr {1000 * $largest_load}]]
puts $report ""
puts $report "leaf load $leaf_max_load pF, fanout $leaf_max_fanout, leaf buffer $leaf_buffer"
close $report
puts [exec cat $build_dir/gates.txt]

save_stage 3_2_gates
