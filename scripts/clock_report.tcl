# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew and utilization, slow corner
# ---------------------------------------------------------------------------

source [file dirname [info script]]/sta_session.tcl

set database $::env(BRX_CLOCK_DB)
load_corner_session slow $database
set parasitics [load_parasitics slow $database $::env(BRX_SPEF_DIR)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bad-input cases change the timing once the parasitics are in.
if {[info exists ::env(BRX_CLOCK_EDIT)] && $::env(BRX_CLOCK_EDIT) ne ""} {
  source $::env(BRX_CLOCK_EDIT)
}

# Groups of clocks measured together, with insertion and skew limits (ns)
set groups {
  core      {core_clk ctrl_clk} 2.7 0.6
  lane_clk0 {lane_clk0}         3.5 0.5
  lane_clk1 {lane_clk1}         3.5 0.5
  lane_clk2 {lane_clk2}         3.5 0.5
  lane_clk3 {lane_clk3}         3.5 0.5
}
set target_utilization 53.0
set utilization_margin 1.0
set largest_leaf_limit 64

set failures 0
proc result {name passed message} {
  global failures
  if {$passed} {
    puts "CLOCK $name PASS: $message"
  } else {
    puts "CLOCK $name FAIL: $message"
    incr failures
  }
}

# ===========================================================================
# Register clock pins by clock
# ===========================================================================
# all_registers ignores the case analysis at the clock muxes, so core_clk
# reaches every register. Each lane clock and ctrl_clk reach only their own,
# and core_clk keeps the rest. Macro clock pins are left out.
proc flop_clock_pins {clocks} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clocks]] {
    if {[string match sg13g2_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

set domain_pins [dict create]
set others {}
foreach clock {ctrl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  dict set domain_pins $clock [flop_clock_pins $clock]
  lappend others {*}[dict get $domain_pins $clock]
}
set other_set [dict create]
foreach pin $others {
  dict set other_set $pin 1
}
dict set domain_pins core_clk [lmap pin [flop_clock_pins core_clk] {
  if {[dict exists $other_set $pin]} continue
  set pin
}]

# ===========================================================================
# Tree present
# ===========================================================================
# Without a tree a port drives hundreds of registers on one net. A built
# tree's leaf nets hold a cluster each, or the registers behind one gate.
set largest_leaf 0
set largest_net ""
dict for {clock pins} $domain_pins {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      continue
    }
    set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$sinks > $largest_leaf} {
      set largest_leaf $sinks
      set largest_net [get_full_name $net]
    }
  }
}
result tree [expr {$largest_leaf <= $largest_leaf_limit}] \
  "largest register clock net $largest_net has $largest_leaf sinks, at most $largest_leaf_limit with a tree"

# ===========================================================================
# Insertion and skew
# ===========================================================================
# Insertion is the latest rising arrival at a register clock pin, skew the
# spread of those arrivals, both with propagated clocks at the slow corner.
report_worst_slack -max > /dev/null

set figures [dict create]
foreach {group clocks insertion_limit skew_limit} $groups {
  set arrivals {}
  foreach clock $clocks {
    foreach pin [dict get $domain_pins $clock] {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL"} {
        result $group.arrival 0 "no clock arrives at $pin"
        continue
      }
      lappend arrivals [ns [$path arrival]]
    }
  }
  if {[llength $arrivals] == 0} {
    result $group.arrival 0 "no register clock pins of $clocks"
    continue
  }
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew     [expr {$latest - $earliest}]
  dict set figures $group [list $latest $skew]
  result $group.insertion [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns over %d registers against %.1f ns" $latest [llength $arrivals] $insertion_limit]
  result $group.skew [expr {$skew <= $skew_limit}] \
    [format "%.3f ns (%.3f to %.3f ns) against %.1f ns" $skew $earliest $latest $skew_limit]
}

# ===========================================================================
# Utilization
# ===========================================================================
# Cells and macros over the core area. Fill cells only occupy what is left,
# so they are not counted.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f%% of the core against %.0f%% within %.0f point" $utilization $target_utilization $utilization_margin]

# ===========================================================================
# Summary
# ===========================================================================
puts "CLOCK parasitics $parasitics"
set lane_insertion 0.0
set lane_skew 0.0
foreach {group clocks insertion_limit skew_limit} $groups {
  if {![dict exists $figures $group]} {
    continue
  }
  lassign [dict get $figures $group] latest skew
  puts [format "CLOCK figure %s insertion %.3f skew %.3f" $group $latest $skew]
  if {[string match lane_clk* $group]} {
    set lane_insertion [expr {max($lane_insertion, $latest)}]
    set lane_skew [expr {max($lane_skew, $skew)}]
  }
}
if {[dict exists $figures core]} {
  puts [format "FIGURE core_insertion_ns %.3f" [lindex [dict get $figures core] 0]]
  puts [format "FIGURE core_skew_ns %.3f" [lindex [dict get $figures core] 1]]
}
puts [format "FIGURE lane_insertion_ns %.3f" $lane_insertion]
puts [format "FIGURE lane_skew_ns %.3f" $lane_skew]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {$failures == 0} {
  puts "PASS clock_report"
} else {
  puts "FAIL clock_report"
}
