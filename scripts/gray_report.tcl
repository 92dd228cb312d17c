# ---------------------------------------------------------------------------
# gray_report.tcl : Gray pointer bus delay and skew at one corner
# ---------------------------------------------------------------------------

source [file dirname [info script]]/sta_session.tcl

set corner   $::env(BRX_CORNER)
set database $::env(BRX_GRAY_DB)
load_corner_session $corner $database
set parasitics [load_parasitics $corner $database $::env(BRX_SPEF_DIR)]
set block [ord::get_db_block]

# Bad-input cases change the timing once the parasitics are in.
if {[info exists ::env(BRX_GRAY_EDIT)] && $::env(BRX_GRAY_EDIT) ne ""} {
  source $::env(BRX_GRAY_EDIT)
}

set delay_limit 4.0
set skew_limit  1.0
set lanes       {0 1 2 3}

# Each bus: first synchronizer stages of lane N, and the names that its
# launch registers may have. Synthesis merges the top Gray bit with the top
# binary bit, which are equal, and keeps either name.
set buses {
  wr_gray {g_lane\[%d\].u_lane_rx.u_wr_gray_sync.stage1\[*} {^g_lane\[%d\]\.u_lane_rx\.wr_(gray|bin)\[%d\]}
  rd_gray {g_lane\[%d\].u_lane_rx.u_rd_gray_sync.stage1\[*} {^g_lane\[%d\]\.u_lane_rx\.rd_(gray|bin)\[%d\]}
}

# ===========================================================================
# Bits of a bus
# ===========================================================================
# First-stage registers of one bus by bit number. The pattern must give
# exactly bits 0 to 4.
proc bus_bits {block pattern} {
  set bits [dict create]
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match $pattern $name]} {
      continue
    }
    if {![regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} {
      error "no bit number in $name"
    }
    if {[dict exists $bits $bit]} {
      error "bit $bit of $pattern matches two registers"
    }
    dict set bits $bit $inst
  }
  return $bits
}

# The register behind a D pin, through buffers and inverters, or a
# description of whatever else drives it
proc launch_register {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
      return [plain_name [$cell getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return "logic [plain_name [$cell getName]] ($master)"
    }
    set net [[$cell findITerm A] getNet]
  }
  return "an open input"
}

# Arrival at the end of a path, and the rising clock's arrival at the launch
# register's clock pin that the path starts from
proc path_arrivals {path clock_pin} {
  if {[lsearch -exact [$path pins] $clock_pin] < 0} {
    error "path to [get_full_name [$path pin]] does not pass [get_full_name $clock_pin]"
  }
  set vertex [lindex [$clock_pin vertices] 0]
  set clock_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$clock_path eq "NULL"} {
    error "no clock arrives at [get_full_name $clock_pin]"
  }
  return [list [$path arrival] [$clock_path arrival]]
}

# ===========================================================================
# Delay and skew
# ===========================================================================
set failures 0
set worst_delay 0.0
set worst_skew  0.0

puts [format "GRAY %-6s %-4s %-8s %-3s %9s %9s  %s" corner lane bus bit "delay" "arrival" launch]
foreach lane $lanes {
  foreach {bus stage_pattern launch_format} $buses {
    set stage [bus_bits $block [format $stage_pattern $lane]]
    set label "lane $lane $bus"
    if {[lsort -integer [dict keys $stage]] ne {0 1 2 3 4}} {
      puts "GRAY $label FAIL: [dict size $stage] first-stage registers, not bits 0 to 4"
      incr failures
      continue
    }

    set arrivals {}
    set bus_delay 0.0
    foreach bit {0 1 2 3 4} {
      set data_pin [instance_pin [plain_name [[dict get $stage $bit] getName]] D]

      # The launch register drives the first stage through buffers only.
      set launch [launch_register [dict get $stage $bit]]
      if {![regexp [format $launch_format $lane $bit] $launch]} {
        puts "GRAY $label bit $bit FAIL: launched by '$launch', not a register of the bus"
        incr failures
        continue
      }
      set clock_pin [instance_pin $launch CLK]
      set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
      if {[llength $ends] != 1} {
        puts "GRAY $label bit $bit FAIL: [llength $ends] timed paths from its launch register"
        incr failures
        continue
      }
      lassign [path_arrivals [[lindex $ends 0] path] $clock_pin] end_arrival clock_arrival
      set delay   [ns [expr {$end_arrival - $clock_arrival}]]
      set arrival [ns $end_arrival]
      lappend arrivals $arrival
      set bus_delay [expr {max($bus_delay, $delay)}]
      puts [format "GRAY %-6s %-4d %-8s %-3d %9.3f %9.3f  %s" $corner $lane $bus $bit $delay $arrival $launch]
    }
    if {[llength $arrivals] != 5} {
      continue
    }

    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set worst_delay [expr {max($worst_delay, $bus_delay)}]
    set worst_skew  [expr {max($worst_skew, $skew)}]
    set verdict PASS
    if {$bus_delay > $delay_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "GRAY %s bus delay %.3f ns skew %.3f ns %s" $label $bus_delay $skew $verdict]
    if {$bus_delay > $delay_limit} {
      puts [format "GRAY %s FAIL: delay %.3f ns over %.1f ns" $label $bus_delay $delay_limit]
    }
    if {$skew > $skew_limit} {
      puts [format "GRAY %s FAIL: skew %.3f ns over %.1f ns" $label $skew $skew_limit]
    }
  }
}

# ===========================================================================
# Summary
# ===========================================================================
puts "GRAY parasitics $parasitics"
puts [format "FIGURE gray_delay_ns_%s %.3f" $corner $worst_delay]
puts [format "FIGURE gray_skew_ns_%s %.3f" $corner $worst_skew]
if {$failures == 0} {
  puts "PASS gray_report_$corner"
} else {
  puts "FAIL gray_report_$corner"
}
