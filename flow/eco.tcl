# ---------------------------------------------------------------------------
# eco.tcl : repair on the routed layout, with every net extracted
# ---------------------------------------------------------------------------
# The clock trees stay as built: their balance comes from the structure of
# the clock tree stage, and an earlier rebalance on extracted arrivals put
# about 2,900 delay cells back into the leaves (R3). This stage puts a
# buffer next to the driver of every net with a pin over its limit at either
# corner, or next to an SRAM input, repairs timing on the extracted
# parasitics, then hold in the scan shift mode, and routes the layout again.

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/eco_procs.tcl

# The stage runs twice. The first pass reads its new nets without
# parasitics, and on R6 its route left setup at -0.727 ns and SRAM data
# inputs over their slew limit, so a second pass repairs the layout that the
# first one routed.
set name   $::env(BRX_ECO_NAME)
set input  $::env(BRX_ECO_INPUT)
set output $::env(BRX_ECO_OUTPUT)

set block [load_routing_stage $build_dir/$input.odb]

extract_layout $build_dir/$input.odb ${name}_before
set before [report_eco $block $build_dir/${name}_before.txt "Routed layout before the repair, extracted"]

set signatures [net_signatures $block]
set cells_before [cell_signatures $block]
remove_fillers
global_route -start_incremental

# ===========================================================================
# Buffers at the limits
# ===========================================================================
buffer_limit_pins $block $name

# ===========================================================================
# Timing repair
# ===========================================================================
repair_hold_clear_of_synchronizers $block $eco_hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
# Power recovery, in the first pass only: cells on paths with slack to spare
# are sized down, and the second pass repairs what the route of these edits
# takes back. Run in the global-route stage (R22) and at the clock tree
# stage (R23), the resizer crashed inside RecoverPower::recoverPower; here,
# after the repairs of this session, it ran in R18 and R21.
if {$name eq "eco"} {
  set kept [keep_loaded_drivers $block $recover_keep_load]
  repair_timing -setup -recover_power 100 -setup_margin $recover_setup_margin
  release_kept_drivers $kept
}
unset_case_analysis [get_ports $scan_enable]

# ===========================================================================
# Margins to the limits
# ===========================================================================
# Sign-off extracts the layout afresh, and on R4 it read one net at 300.3 fF
# (limit 300) that this stage had taken as within its limit, so every net
# within the repair margins of a limit is buffered as well. The extracted
# parasitics hold no wire for a net that a repair in this session made or
# changed, and on R6 the second pass's electrical repair therefore put a
# sg13g2_buf_1 on a net that its route made 454 fF long. This repair reads
# every net by the placement estimate instead, which also covers the nets
# that it makes itself. The antenna diodes stay out of its fanout count
# (take_off_diodes in eco_procs.tcl).
set diode_pins [take_off_diodes $block]
estimate_parasitics -placement
repair_electrical
put_back_diodes $diode_pins
estimate_parasitics -placement

legalize_changed_cells $block $cells_before

# ===========================================================================
# Shift hold
# ===========================================================================
# The shift session repairs hold on the layout as repaired so far, with the
# extracted parasitics. Its edits are replayed here and join the changes
# that the route below takes up, so the shift repair costs no route of its
# own. The new cells are made legal here before fill goes in. Fill placed
# straight after the replay overlapped every one of them.
write_db $build_dir/${output}_repaired.odb
shift_session $build_dir/${output}_repaired.odb $build_dir/${name}_before $build_dir/${name}_shift \
  $build_dir/${name}_shift_edits.txt
set cells_repaired [cell_signatures $block]
apply_edits $block $build_dir/${name}_shift_edits.txt
guard_macro_pins $block
legalize_changed_cells $block $cells_repaired
set repaired [report_eco $block $build_dir/${name}_repaired.txt \
  "Functional mode after both repairs, new nets without parasitics"]

filler_placement $fill_cells
check_placement
global_connect

# ===========================================================================
# Route again
# ===========================================================================
set antenna_nets [route_edited $block $signatures $name all]

# ===========================================================================
# Reports
# ===========================================================================
save_stage $output
extract_layout $build_dir/$output.odb ${name}_after
set after [report_eco $block $build_dir/${name}_after.txt "Routed layout after the repair, extracted"]
report_stage_timing $block $build_dir/${name}_timing.txt
shift_session $build_dir/$output.odb $build_dir/${name}_after $build_dir/${name}_shift_routed

# The first pass carries antenna violations to the second, which routes
# every net again. The second pass stopped on one net in R6 before the finish
# stage; what it leaves now goes on to sign-off's antenna check, which
# judges the layout.
puts "antenna violations left by the $name route: $antenna_nets, see $build_dir/${name}_antennas.rpt"
check_route $name
