# ---------------------------------------------------------------------------
# count_placed.tcl : placed cells of a database by kind
# ---------------------------------------------------------------------------

read_db $::env(BRX_CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Kinds
# ===========================================================================
set kinds {
  logic        "logic"
  scan_flops   "scan flops"
  plain_flops  "plain flops"
  gates        "clock gates"
  gate_clones  "clock gate clones"
  tree_buffers "clock tree buffers"
  leaf_drivers "clock leaf and branch buffers"
  tree_delays  "clock tree delay cells"
  repair       "repair buffers"
  hold         "hold buffers"
  port         "port buffers"
  ties         "ties"
  diodes       "antenna diodes"
  fill         "fill"
  taps         "taps"
  macros       "macros"
  unknown      "unknown"
}
foreach {kind label} $kinds {
  set count($kind) 0
  set area($kind)  0.0
}
set unknown_names {}

# Instance names that the flow and its tools give
set port_names   {^input[0-9]+$ ^output[0-9]+$ _port_buffer}
set hold_names   {^hold[0-9]+$}
set leaf_names   {^(core|ctrl)_clk_leaf_[0-9]+$ ^(core|ctrl)_clk_branch_[0-9]+$}
set delay_names  {^delaybuf_ _balance_ _leaf_ _eco_test_}
set clock_names  {^clkbuf_ ^delaybuf_ _balance_ _leaf_ _eco_test_}
set repair_names {^place[0-9]+$ ^wire[0-9]+$ ^fanout[0-9]+$ ^load_slew[0-9]+$ ^max_cap[0-9]+$ ^max_length[0-9]+$ ^rebuffer[0-9]+$
                  ^split[0-9]+$ ^(eco|limits)[0-9]*_drive_ ^(eco|limits)[0-9]*_input_
                  ^fanout_tree[0-9]+_l[0-9]+_[0-9]+$}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {master_name} {
  regexp {^sg13g2_(buf|dlygate)} $master_name
}

proc is_inverter {master_name} {
  regexp {^sg13g2_inv_} $master_name
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ===========================================================================
# Clock nets
# ===========================================================================
# Every net reached from a clock pin through buffers, inverters, delay
# cells, clock gates and clock muxes, wherever the flow put them and
# whatever it named them.
set clock_ports {core_clk ctrl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock pin $port is not in the database"
  }
  lappend pending [$bterm getNet]
}
set clock_net [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_net [$net getName]]} {
    continue
  }
  dict set clock_net [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst        [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin         [[$iterm getMTerm] getName]
    set passes [expr {[is_buffer $master_name] || [is_inverter $master_name]
                      || ([string match *lgcp* $master_name] && $pin eq "CLK")
                      || ([string match sg13g2_mux2_* $master_name] && $pin in {A0 A1})}]
    if {$passes} {
      lappend pending {*}[output_nets $inst]
    }
  }
}

# With BRX_CLOCK_NETS set, the clock nets go to that file, one name a line,
# for scripts/wire_classes.py.
if {[info exists ::env(BRX_CLOCK_NETS)] && $::env(BRX_CLOCK_NETS) ne ""} {
  set clock_file [open $::env(BRX_CLOCK_NETS) w]
  foreach name [lsort [dict keys $clock_net]] {
    puts $clock_file [string map {\\ {}} $name]
  }
  close $clock_file
}

proc drives_clock {inst} {
  foreach net [output_nets $inst] {
    if {[dict exists $::clock_net [$net getName]]} {
      return 1
    }
  }
  return 0
}

# ===========================================================================
# Clock gates and their clones
# ===========================================================================
# A clone carries its original's name with a suffix.
set gate_names {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gate_names [$inst getName]
  }
}
set gate_names [lsort $gate_names]
set clone [dict create]
foreach name $gate_names {
  foreach other $gate_names {
    if {$other ne $name && [string first $other $name] == 0} {
      dict set clone $name 1
      break
    }
  }
}

# ===========================================================================
# Count
# ===========================================================================
proc kind_of {inst} {
  global port_names hold_names leaf_names delay_names clock_names repair_names clone
  set master      [$inst getMaster]
  set master_name [$master getName]
  set name        [$inst getName]
  set type        [$master getType]

  if {[$master isBlock]} {
    return macros
  }
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match *tap* $master_name]} {
    return taps
  }
  if {$type eq "CORE_ANTENNACELL" || [string match *antenna* $master_name]} {
    return diodes
  }
  if {[string match sg13g2_tie* $master_name]} {
    return ties
  }
  if {[string match *lgcp* $master_name]} {
    return [expr {[dict exists $clone $name] ? "gate_clones" : "gates"}]
  }
  if {[regexp {^sg13g2_sdf} $master_name]} {
    return scan_flops
  }
  if {[regexp {^sg13g2_df} $master_name]} {
    return plain_flops
  }

  # Buffers and delay cells by name, then by the net they drive
  if {[is_buffer $master_name] || [is_inverter $master_name]} {
    if {[matches $name $port_names]} {
      return port
    }
    if {[matches $name $hold_names]} {
      return hold
    }
    if {[drives_clock $inst]} {
      if {[matches $name $leaf_names]} {
        return leaf_drivers
      }
      if {[string match sg13g2_dlygate* $master_name]} {
        return tree_delays
      }
      if {[string match clkbuf_* $name]} {
        return tree_buffers
      }
      if {[matches $name $delay_names]} {
        return tree_delays
      }
      return tree_buffers
    }
    if {[matches $name $clock_names]} {
      return unknown
    }
    if {[matches $name $repair_names]} {
      return repair
    }
    if {[is_inverter $master_name]} {
      return logic
    }
    return unknown
  }

  # Latches and any other sequential cell are not expected.
  if {[regexp {^sg13g2_s?dl[hl]} $master_name]} {
    return unknown
  }
  if {[string match sg13g2_* $master_name]} {
    return logic
  }
  return unknown
}

# With BRX_KINDS set, each instance's kind goes to that file, one
# tab-separated line each, for scripts/power_groups.py.
set kinds_file ""
if {[info exists ::env(BRX_KINDS)] && $::env(BRX_KINDS) ne ""} {
  set kinds_file [open $::env(BRX_KINDS) w]
  puts $kinds_file "instance\tkind"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $inst]
  if {$kinds_file ne ""} {
    puts $kinds_file "[string map {\\ {}} [$inst getName]]\t[dict get $kinds $kind]"
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "unknown"} {
    lappend unknown_names "[$inst getName] ([$master getName])"
  }
}

if {$kinds_file ne ""} {
  close $kinds_file
}

# ===========================================================================
# Report
# ===========================================================================
puts "Placed cells of $::env(BRX_CHECK_DB)"
puts ""
puts [format "%-32s %8s %14s" kind cells "area (um2)"]
set total 0
set total_area 0.0
set standard 0
set standard_area 0.0
foreach {kind label} $kinds {
  puts [format "%-32s %8d %14.1f" $label $count($kind) $area($kind)]
  incr total $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
  if {$kind ni {diodes fill taps macros}} {
    incr standard $count($kind)
    set standard_area [expr {$standard_area + $area($kind)}]
  }
}
puts [format "%-32s %8d %14.1f" "all instances" $total $total_area]
puts [format "%-32s %8d %14.1f" "cells without diodes, fill, macros" $standard $standard_area]

if {$total != [llength [$block getInsts]]} {
  error "counted $total of [llength [$block getInsts]] instances"
}
if {$count(unknown) > 0} {
  foreach name [lrange $unknown_names 0 19] {
    puts "unknown: $name"
  }
  error "$count(unknown) cells of no known kind"
}
