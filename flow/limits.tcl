# ---------------------------------------------------------------------------
# limits.tcl : last electrical repair on the routed layout
# ---------------------------------------------------------------------------
# Each repair stage routes every net again, and each such route comes out a
# little different, so a net within its limit before can leave above it
# (R6: 16 slew and 3 capacitance pins after the second repair). The flow's
# extraction also reads a little below sign-off's: R7's second repair left no
# pin over a limit by its own reading, and sign-off run S7 found one SRAM
# output, g_ring[5]'s A_DOUT[12], at 65.35 fF (limit 64), where the flow read
# it at the limit. The flow then took the kit's nominal rules 11% high for
# the slow corner, sign-off 12% (capacitance only); from R15 on the flow
# scales as sign-off does (corner_rc in settings.tcl).
#
# This stage extracts the layout of the second repair, reads it with every
# resistance and capacitance a further 5% high, buffers every pin then over
# a limit as the repair stages do (buffer_limit_pins), and routes only the
# nets that changed, keeping every other wire. The detailed router still
# moves some wires next to the new cells: on R7's layout one such round
# put 7 buffers in and left one SRAM address pin at 0.61 ns (limit 0.60)
# and one net at the capacitance limit that it had not touched. The stage
# therefore extracts its result and repeats, at most limit_rounds times,
# until no pin is over a limit with the margin, and says so when the bound
# ends the rounds with pins still over. Each layout is extracted once: the
# final one is that of the last round, or the input's when no round ran.
#
# A buffer at a limit also speeds its path up. On R26 one sg13g2_buf_8 on a
# 196 fF address net of ring 3 took the worst hold slack from +0.073 ns to
# +0.043 ns (goal +0.0546 ns). Each round therefore repairs hold to the
# routed repair's margin before it routes, and a layout whose hold is under
# that margin gets a round of its own. The repair of the round that adds a
# buffer still reads the old wire on the driver's side, so the speed-up
# shows only in the next round's extraction. Setup is repaired only in the
# clock rounds below; the stage reports timing before and after.

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/clock_tree.tcl

set limit_margin 1.05
set limit_rounds 4

# ===========================================================================
# Core and control clock spread
# ===========================================================================
# Detailed routing can take a clock branch well past the global router's
# estimate. On R26 the cluster buffer clkbuf_leaf_25 hung 628 um from its
# driver, and its registers came out at 2.571 ns routed against at most
# 2.390 ns at global route, so the core and control registers spread over
# 0.716 ns (limit 0.6 ns). While the spread, read on the extracted layout
# with the margin, is over clock_spread_target, a round hangs the late
# clusters again (retap_late_clusters, with that target as its window),
# puts delay cells in front of the leaves that arrive more than the target
# before the latest register (balance_leaves), and repairs the setup misses
# that the changed clocks make. A cluster hung again loads its new net, so
# hanging clusters alone can make another cluster the latest, and the early
# leaves are delayed as well. The parasitics are not refreshed after an
# edit, since the round's route and extraction show its effect to the next
# round.
set ::clock_tree_refresh {}
set clock_spread_target     0.54
set clock_edit_rounds       2
set clock_edit_setup_margin 0.09

proc clock_spread {roots} {
  set sinks {}
  foreach root $roots {
    lappend sinks {*}[tree_sinks $root]
  }
  lassign [arrival_range $sinks] low mean high
  return [list $low $high]
}

# SPEF files of PREFIX with their resistance and capacitance units scaled by
# FACTOR, read for both corners. The header must hold the units as
# flow/extract.tcl writes them.
proc read_scaled_parasitics {prefix factor} {
  foreach corner {slow fast} {
    set scaled ${prefix}_margin.$corner.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" \
      -e "1,40s/^\\*R_UNIT 1 OHM\$/*R_UNIT $factor OHM/" $prefix.$corner.spef > $scaled
    set units [exec head -40 $scaled]
    if {[string first "*C_UNIT $factor PF" $units] < 0 || [string first "*R_UNIT $factor OHM" $units] < 0} {
      error "the units of $prefix.$corner.spef are not those that flow/extract.tcl writes"
    }
    read_spef -corner $corner $scaled
  }
}

set block [load_routing_stage $build_dir/5_3_eco.odb]
extract_layout $build_dir/5_3_eco.odb limits_before
report_eco $block $build_dir/limits_before.txt "Routed layout before the last electrical repair, extracted"

set clock_roots [lmap port {core_clk ctrl_clk} {tree_root_net $block $port}]
set parasitics $build_dir/limits_before
set rounds 0
set left 0
while 1 {
  set name limits[expr {$rounds + 1}]
  read_scaled_parasitics $parasitics $limit_margin
  set figures [report_eco $block $build_dir/${name}_margin.txt \
    "Layout before round [expr {$rounds + 1}] of the last electrical repair, resistance and capacitance x$limit_margin"]
  set left [llength [limit_pins $build_dir/${name}_margin_limits.txt]]
  set hold [dict get $figures hold]
  lassign [clock_spread $clock_roots] clock_low clock_high
  set spread [expr {$clock_high - $clock_low}]
  puts [format "core and control registers before round %d: %.3f to %.3f ns, spread %.3f ns" \
    [expr {$rounds + 1}] $clock_low $clock_high $spread]
  set clock_edit [expr {$spread > $clock_spread_target && $rounds < $clock_edit_rounds}]
  if {($left == 0 && $hold >= $eco_hold_margin && !$clock_edit) || $rounds == $limit_rounds} {
    break
  }
  incr rounds
  set signatures [net_signatures $block]
  set cells_before [cell_signatures $block]
  remove_fillers
  global_route -start_incremental
  if {$clock_edit} {
    lassign [retap_late_clusters $clock_roots $clock_spread_target] moved undone
    set cells [balance_leaves $clock_roots $clock_spread_target ${name}_clock_leaf 2]
    puts "$name: $moved clusters hung again, $undone moves undone, $cells delay cells in early leaves"
  }
  buffer_limit_pins $block $name
  if {$clock_edit} {
    set_case_analysis 0 [get_ports $scan_enable]
    repair_timing -setup -setup_margin $clock_edit_setup_margin -repair_tns $repair_tns_percent \
      -max_passes $repair_passes
    unset_case_analysis [get_ports $scan_enable]
  }
  repair_hold_clear_of_synchronizers $block $eco_hold_margin
  guard_macro_pins $block
  legalize_changed_cells $block $cells_before
  filler_placement $fill_cells
  check_placement
  global_connect
  set antenna_nets [route_edited $block $signatures $name changed]
  puts "antenna violations left by the $name route: $antenna_nets, see $build_dir/${name}_antennas.rpt"
  check_route $name
  save_stage 5_4_limits
  extract_layout $build_dir/5_4_limits.odb ${name}_routed
  set parasitics $build_dir/${name}_routed
}
puts "rounds of the last electrical repair: $rounds"
set bound_note ""
if {$left > 0} {
  set bound_note "round bound of $limit_rounds reached with $left pins still over a limit with the margin x$limit_margin, listed in $build_dir/limits[expr {$rounds + 1}]_margin_limits.txt"
  puts "WARNING: limits stage: $bound_note"
} elseif {$hold < $eco_hold_margin} {
  set bound_note "round bound of $limit_rounds reached with hold at $hold ns, under the margin of $eco_hold_margin ns"
  puts "WARNING: limits stage: $bound_note"
} elseif {$spread > $clock_spread_target} {
  set bound_note [format "core and control registers spread over %.3f ns after %d rounds, over the target of %.3f ns" \
    $spread $rounds $clock_spread_target]
  puts "WARNING: limits stage: $bound_note"
}

# The stage's router report is that of its last route.
if {$rounds > 0} {
  file copy -force $build_dir/limits${rounds}_drc.rpt $build_dir/limits_drc.rpt
} else {
  set report [open $build_dir/limits_drc.rpt w]
  puts $report "no pin was over a limit with the margin, so the stage routed nothing"
  close $report
  save_stage 5_4_limits
}

# The final layout's own extraction, read without the margin.
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics.$corner.spef
}
report_eco $block $build_dir/limits_after.txt "Routed layout after the last electrical repair, extracted"
if {$bound_note ne ""} {
  set report [open $build_dir/limits_after.txt a]
  puts $report "WARNING: $bound_note"
  close $report
}
report_stage_timing $block $build_dir/limits_timing.txt
shift_session $build_dir/5_4_limits.odb $parasitics $build_dir/limits_shift_routed
