# ---------------------------------------------------------------------------
# hold_classes.tcl : hold buffers by path class and clock group
# ---------------------------------------------------------------------------
# BRX_CHECK_DB names a routed database, BRX_REPORT the report. A hold buffer
# chain is classed by the register and SRAM pins that it reaches through up
# to eight cells (SCD: scan shift; D or another data pin: function) and by
# the clock domains of the registers in the fan-in
# cone of the chain's input against the capture registers' domains: a chain
# between two clock groups sits on a crossing, which the constraints exempt
# from hold, and is listed by name.

source [file dirname [file normalize [info script]]]/../flow/clock_tree.tcl
read_db $::env(BRX_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"}]
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Clock port behind a register's clock pin, through tree cells, gates and
# the functional input of a clock mux.
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set cell [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set next [[$cell findITerm $pin] getNet]
        break
      }
    }
    if {$next eq ""} {
      return "none"
    }
    set net $next
  }
  return "none"
}

# Core and control are timed as synchronous clocks, so they form one group.
proc timing_group {domain} {
  return [expr {$domain in {core_clk ctrl_clk} ? "core_clk and ctrl_clk" : $domain}]
}

# Registers in the fan-in cone of a net, up to depth cells back.
proc cone_registers {net depth} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach walk $nets {
      set driver [driver_of $walk]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Register and SRAM pins in the fan-out cone of a pin, up to depth cells on.
proc cone_captures {iterm depth} {
  set found {}
  set pins [list $iterm]
  for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend found $pin
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      foreach load [$out getITerms] {
        if {![$load isOutputSignal]} {
          lappend next $load
        }
      }
    }
    set pins $next
  }
  return $found
}

proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend sinks {*}[chain_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ===========================================================================
# Hold buffers
# ===========================================================================
set classes [dict create]
set crossing_chains {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set driver [driver_of $input]
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  set sinks {}
  foreach sink [chain_sinks [output_net $inst]] {
    lappend sinks {*}[cone_captures $sink 6]
  }
  set launch_domains {}
  foreach launch [cone_registers $input 12] {
    if {![[$launch getMaster] isBlock]} {
      lappend launch_domains [timing_group [domain_of $launch]]
    }
  }
  set kinds {}
  set capture_domains {}
  foreach sink [lsort -unique $sinks] {
    set capture [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[[$capture getMaster] isBlock]} {
      lappend kinds "SRAM input"
    } elseif {[[$capture getMaster] findMTerm GCLK] ne "NULL"} {
      lappend kinds "clock gate enable"
      lappend capture_domains [timing_group [domain_of $capture]]
    } else {
      lappend kinds [expr {$pin eq "SCD" ? "scan data" : "register data"}]
      lappend capture_domains [timing_group [domain_of $capture]]
    }
  }
  set domains [lsort -unique [concat $launch_domains $capture_domains]]
  set path [join [lsort -unique $kinds] " and "]
  if {[llength $domains] > 1} {
    append path ", across [join $domains { and }]"
    lappend crossing_chains "[$inst getName]: [join $domains { and }]"
  } else {
    append path ", within [join $domains]"
  }
  dict incr classes $path
}

if {$buffers == 0} {
  error "hold_classes: no hold buffer in $::env(BRX_CHECK_DB)"
}

set report [open $::env(BRX_REPORT) w]
puts $report "Hold buffers of $::env(BRX_CHECK_DB): $buffers, chains by the pins they reach and their clock groups"
puts $report ""
foreach path [lsort [dict keys $classes]] {
  puts $report [format "  %-66s %6d" $path [dict get $classes $path]]
}
puts $report ""
puts $report "Chains between clock groups (exempt from hold by the crossing constraints): [llength $crossing_chains]"
foreach line $crossing_chains {
  puts $report "  $line"
}
close $report
puts [exec cat $::env(BRX_REPORT)]
