# ---------------------------------------------------------------------------
# eco.tcl : electrical and hold repair on the routed layout, with extracted
#           parasitics, and an incremental route of what changed
# ---------------------------------------------------------------------------
# Routed wires come out longer than the estimates that the repairs before
# routing used: the first routed layouts had pins over the slew limit and
# SRAM outputs over their capacitance limit. This stage extracts the routed
# layout as the kit's rules give it, repairs slew, capacitance, fanout and
# hold against that, and routes the layout again.

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/eco_procs.tcl

set block [load_routing_stage $build_dir/5_route.odb]

# ===========================================================================
# Repair
# ===========================================================================
extract_layout $build_dir/5_route.odb eco_before
set before [report_eco $block $build_dir/eco_before.txt "Routed layout before the repair, extracted"]

# Nets and cells as routed, to find what the repair changes. Fill comes out
# so that new and resized cells find room.
set signatures [net_signatures $block]
set cells_before [cell_signatures $block]

remove_fillers
global_route -start_incremental

# ===========================================================================
# Clock trees with extracted parasitics
# ===========================================================================
# The trees were balanced on placement estimates, which put the long core
# trunks too late against the delay cells. By the extracted parasitics the
# routed core registers spread wider, and the control registers arrive at
# the late end of the core range. Four corrections follow, each on the late
# arrival at the slow corner:
# - core leaves later than the insertion cap lose the balance cell above
#   them where the registers below it stay within the window;
# - the control tree is centred on the core range again, by the delay
#   cells in front of its mux's A0 input;
# - leaves that arrive early get delay cells, as in the clock tree stage;
# - each clock mux's A1 input is moved to its shift-mode target again.
# The new nets have no parasitics until the layout is extracted again.
set ::clock_tree_refresh {}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      }
    }
  }
}
report_clock_groups $build_dir/eco_clocks_before.txt "routed layout, extracted, before the repair"

set core_net [tree_root_net $block core_clk]
set ctrl_net [tree_root_net $block ctrl_clk]
foreach {name net} [list core_clk $core_net ctrl_clk $ctrl_net] {
  if {[llength [tree_sinks $net]] == 0} {
    error "no register found below the $name tree"
  }
}
puts "core leaves trimmed: [trim_leaves [list $core_net] $eco_insertion_cap $leaf_window] cells"

lassign [arrival_range [tree_sinks $core_net]] core_low core_mean core_high
lassign [arrival_range [tree_sinks $ctrl_net]] ctrl_low ctrl_mean ctrl_high
set ctrl_a0 [[[driver_of $ctrl_net] getInst] findITerm A0]
set offset [expr {(($ctrl_low + $ctrl_high) - ($core_low + $core_high)) / 2.0}]
lassign [retarget_pin $block $ctrl_a0 [expr {[arrival $ctrl_a0] - $offset}] eco_ctrl_balance] out in
puts [format "control centred by %.3f ns: %d cells out, %d in" [expr {-$offset}] $out $in]

set root_nets [list $core_net $ctrl_net]
puts "core and control leaves: [balance_leaves $root_nets $leaf_window eco_core_leaf] delay cells"
foreach lane {0 1 2 3} {
  set cells [balance_leaves [list [tree_root_net $block lane_clk$lane]] $lane_leaf_window eco_lane${lane}_leaf]
  puts "lane $lane leaves: $cells delay cells"
}

# The targets are those of the clock tree stage (flow/cts.tcl).
lassign [arrival_range [tree_sinks $core_net]] core_low core_mean core_high
foreach inst [$block getInsts] {
  if {[$inst findITerm S] eq "NULL" || ![string match *clk_mux.u_cell [$inst getName]]} {
    continue
  }
  set a0_arrival [arrival [$inst findITerm A0]]
  if {[output_net $inst] eq $ctrl_net} {
    set target $a0_arrival
  } else {
    lassign [arrival_range [tree_sinks [output_net $inst]]] low mean high
    set target [expr {$core_mean - ($mean - $a0_arrival)}]
  }
  regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ name
  set a1 [$inst findITerm A1]
  lassign [retarget_pin $block $a1 $target ${name}_eco_test] out in
  puts [format "%s A1: target %.3f ns, %d cells out, %d in, arrival %.3f ns" [$inst getName] \
    $target $out $in [arrival $a1]]
}
report_clock_groups $build_dir/eco_clocks_balanced.txt "routed layout, balanced, new nets without parasitics"

# ===========================================================================
# Electrical and timing repair
# ===========================================================================
repair_electrical
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin 0.0 -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_case_analysis [get_ports $scan_enable]

legalize_changed_cells $block $cells_before
filler_placement $fill_cells
check_placement
global_connect

set antenna_nets [route_again $block $signatures eco]

# ===========================================================================
# Reports
# ===========================================================================
save_stage 5_2_eco
extract_layout $build_dir/5_2_eco.odb eco_after
set after [report_eco $block $build_dir/eco_after.txt "Routed layout after the repair, extracted"]
report_clock_groups $build_dir/eco_clocks_after.txt "routed layout, extracted, after the repair"
report_stage_timing $block $build_dir/eco_timing.txt

check_route eco $antenna_nets
