# ---------------------------------------------------------------------------
# shift_hold.tcl : scan shift hold repair on the extracted layout
# ---------------------------------------------------------------------------
# The functional constraints time the shift paths into SCD against the lane
# clocks, and the lane crossings not at all, so their hold in shift is seen
# only with the shift constraints. They are read here in a session of their
# own, since one session holds one set of clocks and case values.
#
# BRX_SHIFT_DB      placed or routed database
# BRX_SHIFT_SPEF    prefix of its SPEF files, PREFIX.slow.spef and
#                   PREFIX.fast.spef
# BRX_SHIFT_REPORT  prefix of the reports: PREFIX.txt, or with a repair
#                   PREFIX_before.txt and PREFIX_after.txt
# BRX_SHIFT_EDITS   optional: repair hold and write the edits to this
#                   file, which the calling session replays

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl
source $flow_dir/eco_procs.tcl

set sdc_file $::env(BRX_SHIFT_SDC)
set ::clock_tree_built 1
load_stage $::env(BRX_SHIFT_DB) 1
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BRX_SHIFT_SPEF).$corner.spef
}

# ===========================================================================
# Report
# ===========================================================================
# Worst hold slack at both corners, and the endpoints below zero at the fast
# corner with the worst paths.
proc report_shift_hold {file title} {
  set report [open $file w]
  puts $report $title
  puts $report ""
  foreach corner {slow fast} {
    set worst [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts $report [format "%-24s %8.3f ns" "hold, $corner" $slack]
  }
  set failing [find_timing_paths -corner fast -path_delay min -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts $report [format "%-24s %8d" "hold endpoints, fast" [llength $failing]]
  puts $report ""
  close $report
  report_checks -corner fast -path_delay min -group_path_count 5 >> $file
  puts [exec cat $file]
}

set report $::env(BRX_SHIFT_REPORT)
if {![info exists ::env(BRX_SHIFT_EDITS)]} {
  report_shift_hold $report.txt "Scan shift mode, extracted"
  exit
}

# ===========================================================================
# Repair
# ===========================================================================
# Hold only: setup in shift has 40 ns, and the functional setup that the new
# buffers may cost is read by the calling session, which replays the edits.
report_shift_hold ${report}_before.txt "Scan shift mode, extracted, before the shift hold repair"
set cells_before [cell_signatures $block]
set nets_before [net_signatures $block]

repair_hold_clear_of_synchronizers $block $shift_hold_margin

write_edits $block $cells_before $nets_before $::env(BRX_SHIFT_EDITS)
report_shift_hold ${report}_after.txt \
  "Scan shift mode after the shift hold repair, new cells not yet legal, their nets without parasitics"
