# ---------------------------------------------------------------------------
# repair_roots.tcl : repair buffers of a database by the net they repair
# ---------------------------------------------------------------------------
# Walks from each repair buffer (named by the resizer: placeN, fanoutN,
# wireN, load_slewN, max_capN, max_lengthN, rebufferN, splitN) up through other repair
# buffers to the net of the original driver, and writes one row per such
# root net: buffers, buffer area, the net's sinks below the buffers, and its
# class. BRX_CHECK_DB names the database, BRX_REPORT the report.

source [file dirname [file normalize [info script]]]/../flow/clock_tree.tcl
read_db $::env(BRX_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repair_pattern {^(place|fanout|wire|load_slew|max_cap|max_length|rebuffer|split)[0-9]+$|^fanout_tree[0-9]+_l[0-9]+_[0-9]+$}

proc is_repair {inst} {
  global repair_pattern
  return [regexp $repair_pattern [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_inst {net} {
  set driver [driver_of $net]
  return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

# Root net of a repair buffer and the sinks below the root's buffers.
proc root_of {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_repair $driver]} {
      return $net
    }
    set net [input_net $driver]
  }
  return "NULL"
}

proc sinks_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair $inst] && [output_net $inst] ne "NULL"} {
      incr count [sinks_below [output_net $inst]]
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# Class of a root net, by its name and its driver.
proc class_of {net} {
  set name [$net getName]
  set driver [driver_inst $net]
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {[llength [$net getBTerms]] && $driver eq ""} {
    if {[regexp {rst} $name]} { return "reset port" }
    if {[regexp {scan_en|test_mode} $name]} { return "test port" }
    return "input port"
  }
  if {[regexp {^sg13g2_tie} $master]} { return "tie" }
  if {[regexp {scan_en|test_mode} $name]} { return "scan enable and test mode" }
  if {[regexp {rst|reset} $name]} { return "reset" }
  if {[regexp {^sg13g2_.*df} $master]} { return "register output" }
  if {[regexp {^RM_IHPSG13} $master]} { return "SRAM output" }
  return "logic output"
}

set roots [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set root [root_of $inst]
  set key [expr {$root eq "NULL" ? "(none)" : [$root getName]}]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $roots $key]} {
    dict set roots $key [list 0 0.0 $root]
  }
  lassign [dict get $roots $key] count sum net
  dict set roots $key [list [expr {$count + 1}] [expr {$sum + $area}] $net]
  incr total
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  error "repair_roots: no repair buffer found in $::env(BRX_CHECK_DB)"
}

set rows {}
set classes [dict create]
dict for {key value} $roots {
  lassign $value count area net
  set sinks [expr {$net eq "NULL" ? 0 : [sinks_below $net]}]
  set class [expr {$net eq "NULL" ? "unconnected" : [class_of $net]}]
  lappend rows [list $key $count $area $sinks $class]
  if {![dict exists $classes $class]} {
    dict set classes $class {0 0 0.0 0}
  }
  lassign [dict get $classes $class] nets buffers carea fanout_nets
  dict set classes $class [list [expr {$nets + 1}] [expr {$buffers + $count}] [expr {$carea + $area}] \
    [expr {$fanout_nets + ($sinks > 8)}]]
}

set report [open $::env(BRX_REPORT) w]
puts $report "Repair buffers of $::env(BRX_CHECK_DB) by root net: $total buffers, [format %.1f $total_area] um2, [dict size $roots] nets"
puts $report ""
puts $report [format "%-28s %6s %8s %10s %14s" class nets buffers "area um2" "nets > 8 sinks"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] nets buffers area fanout_nets
  puts $report [format "%-28s %6d %8d %10.1f %14d" $class $nets $buffers $area $fanout_nets]
}
puts $report ""
puts $report "Buffers by root net fanout (sinks below the buffers)"
foreach {label low high} {"1 to 8" 1 8 "9 to 64" 9 64 "65 to 512" 65 512 "over 512" 513 1000000000} {
  set nets 0
  set buffers 0
  foreach row $rows {
    lassign $row key count area sinks
    if {$sinks >= $low && $sinks <= $high} {
      incr nets
      incr buffers $count
    }
  }
  puts $report [format "  %-12s %6d nets %8d buffers" $label $nets $buffers]
}
puts $report ""
puts $report "Forty root nets with the most buffers"
puts $report [format "%-60s %8s %8s %s" net buffers sinks class]
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 39] {
  lassign $row key count area sinks class
  puts $report [format "%-60s %8d %8d %s" $key $count $sinks $class]
}
close $report
puts [exec cat $::env(BRX_REPORT)]
