# ---------------------------------------------------------------------------
# sta_session.tcl : one-corner timing session for the project's reports
# ---------------------------------------------------------------------------

set ::sta_session_dir [file dirname [file normalize [info script]]]

# ===========================================================================
# Libraries and database
# ===========================================================================
# Only one corner is loaded in a session, since a second corner mixes its
# clock latencies into the first.
proc load_corner_session {corner database} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
               $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
  if {![dict exists $libraries $corner]} {
    error "unknown corner $corner"
  }
  if {![file exists $database]} {
    error "database $database is missing"
  }

  define_corners $corner
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $::env(BRX_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Parasitics
# ===========================================================================
# A routed database is extracted with the platform's rules, scaled to the
# corner as sign-off and the flow scale it (corner_rc in flow/settings.tcl),
# and the SPEF is kept next to the report. An unrouted one gets placement estimates, and
# the caller marks its figures as estimates. Returns "extracted", "spef" or
# "estimated".
proc load_parasitics {corner database spef_dir} {
  set block [ord::get_db_block]

  set signal_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }

  if {$routed_nets > $signal_nets / 2} {
    set spef $spef_dir/[file rootname [file tail $database]].$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      source $::sta_session_dir/../flow/settings.tcl
      lassign [dict get $corner_rc $corner] res_scale cap_scale
      file mkdir $spef_dir
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
      adjust_rc -res_factor $res_scale -cc_factor $cap_scale -gndc_factor $cap_scale
      write_spef $spef.partial
      file rename -force $spef.partial $spef
      set source extracted
    } else {
      set source spef
    }
    read_spef $spef
    return $source
  }

  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  return estimated
}

# ===========================================================================
# Pin and name lookups
# ===========================================================================
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# The one STA pin of an instance, by its plain name and the pin's name
proc instance_pin {instance pin} {
  set pins [get_pins -quiet "$instance/$pin"]
  if {[llength $pins] != 1} {
    error "pin $instance/$pin matches [llength $pins] pins"
  }
  return $pins
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}
