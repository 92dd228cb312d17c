# ---------------------------------------------------------------------------
# clock_gates.tcl : clock gates cloned onto placed register clusters
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/clock_tree.tcl

load_stage $build_dir/3_place.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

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
# The original keeps the first cluster and moves to its centre. Each clone
# takes the original's GATE, SCE and CLK nets and drives a cluster of its own.
# Core and control gates are also cloned where their registers span more
# than a cluster may: on the gated placement a gate of 32 registers over
# several hundred microns put its registers 1.2 ns after the rest. Lane gates
# keep their registers, since the tree builder gives their nets a tree.
set clones 0
set cloned_gates 0
foreach gate $gates {
  set gclk [output_net $gate]
  if {$gclk eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$gclk getITerms] [driver_of $gclk]]
  set clock_net [[$gate findITerm CLK] getNet]
  if {[llength $loads] <= $gate_cluster_size && $clock_net ne $core_root && $clock_net ne $ctrl_root} {
    continue
  }
  set clusters [bisect_sinks [sink_locations $loads] $gate_cluster_size \
    [expr {$gate_cluster_span * [$block getDbUnitsPerMicron]}]]
  if {[llength $clusters] == 1} {
    continue
  }
  incr cloned_gates
  place_at_centroid $gate [lindex $clusters 0]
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
# Gate buffers
# ===========================================================================
# Core and control gates drive their registers through one level of leaf
# buffers, one for each group of up to eight registers, so that every gated
# branch has the same two stages below the tree. Lane gates keep the tree
# that the tree builder gives their nets.
set gate_buffers 0
foreach gate $gates {
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net ne $core_root && $clock_net ne $ctrl_root} {
    continue
  }
  set gclk [output_net $gate]
  set loads [lsearch -all -inline -not [$gclk getITerms] [driver_of $gclk]]
  set index 0
  foreach cluster [bisect_sinks [sink_locations $loads] $gate_leaf_size] {
    set name "[$gate getName]_leaf_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_buffer] $name]
    [$buffer findITerm A] connect $gclk
    drive_cluster $block $buffer X $gclk "[$gclk getName]_leaf_$index" $cluster
    place_at_centroid $buffer $cluster
    incr index
    incr gate_buffers
  }
}
puts "gate leaf buffers: $gate_buffers"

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
puts $report [format "%-34s %8d %8d" "clock gates" [llength $sizes_before] [llength $sizes_after]]
puts $report [format "%-34s %8d %8d" "gated registers" [tcl::mathop::+ {*}$sizes_before] [tcl::mathop::+ {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "largest gate (registers)" \
  [tcl::mathfunc::max {*}$sizes_before] [tcl::mathfunc::max {*}$sizes_after]]
puts $report [format "%-34s %8d %8d" "gate leaf buffers" 0 $gate_buffers]
puts $report ""
puts $report "cluster size $gate_cluster_size, span $gate_cluster_span um, leaf group $gate_leaf_size, leaf buffer $gate_leaf_buffer"
close $report
puts [exec cat $build_dir/gates.txt]

save_stage 3_2_gates
