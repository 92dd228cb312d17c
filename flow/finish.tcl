# ---------------------------------------------------------------------------
# finish.tcl : final database, netlist, DEF and hand-off views
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set step     $::env(BRX_FINISH_STEP)

# ===========================================================================
# Final database
# ===========================================================================
# Written before any extraction, which drops the router's patches.
if {$step eq "final"} {
  source $flow_dir/common.tcl
  source $flow_dir/backend.tcl
  load_stage $build_dir/5_4_limits.odb 1
  set block [ord::get_db_block]

  write_db $build_dir/6_final.odb
  write_verilog -remove_cells $fill_cells $build_dir/6_final.v
  write_def $build_dir/6_final.def
}

# ===========================================================================
# Views of one corner
# ===========================================================================
# Each corner is written in a session of its own. With several corners
# loaded, a timing model takes the slow corner's clock to output into the
# fast view, which hides hold misses at the level above.
if {$step eq "views"} {
  source $flow_dir/settings.tcl
  source $flow_dir/backend.tcl
  set build_dir    $::env(BRX_BUILD)
  set views_dir    $::env(BRX_VIEWS)
  set corner       $::env(BRX_VIEW_CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

  # Corner name, library suffixes of cells and SRAMs
  set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
  }
  set index [lsearch -exact $corners $corner]
  lassign [lrange $corners $index [expr {$index + 2}]] name cell_suffix sram_suffix
  lassign [dict get $corner_rc $corner] res_scale cap_scale

  read_liberty $platform_dir/lib/sg13g2_stdcell_${cell_suffix}.lib
  read_liberty $sram_dir/lib/${ring_master}_${sram_suffix}.lib
  read_liberty $sram_dir/lib/${queue_master}_${sram_suffix}.lib
  read_db $build_dir/6_final.odb

  # Parasitics
  # The kit's rules are nominal, and each corner scales them as sign-off
  # does (corner_rc in settings.tcl).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor $res_scale -cc_factor $cap_scale -gndc_factor $cap_scale
  write_spef $views_dir/brx_top.$corner.spef
  read_spef $views_dir/brx_top.$corner.spef

  # Constraints without input drivers. A timing model counts the clock
  # port's driver into every arc, so the level above reads it from its own
  # netlist instead.
  set ::clock_tree_built 1
  read_sdc $views_dir/brx_top.views.sdc
  write_timing_model -library_name brx_top_$corner -cell_name brx_top $views_dir/brx_top.$corner.lib

  # Timing with extracted parasitics
  set report [open $build_dir/final_timing_$corner.txt w]
  puts $report "Extracted parasitics, $corner corner alone, driving cells left out (ns)"
  puts $report ""
  puts $report [format "%-12s %10s %10s" clock setup hold]
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set_case_analysis 0 [get_ports $scan_enable]
    set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set setup [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    unset_case_analysis [get_ports $scan_enable]
    set worst [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1]
    set hold [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts $report [format "%-12s %10.3f %10.3f" $clock $setup $hold]
  }
  close $report
  puts [exec cat $build_dir/final_timing_$corner.txt]

  # The abstract does not depend on the corner, so the slow session writes it.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/brx_top.lef
  }
}
