# ---------------------------------------------------------------------------
# check_flow.tcl : CI gate on constraints, macros and supplies
# ---------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
read_db $::env(BRX_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {rule message} {
  global failures
  incr failures
  puts "FAIL $rule: $message"
}

# ===========================================================================
# Constraints that match nothing
# ===========================================================================
# Every STA warning while the SDC is read counts, since an unmatched object
# is only ever a warning.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$status} {
  fail sdc "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match "*WARNING STA-*" $line]} {
    fail sdc $line
  }
}

# ===========================================================================
# Unconstrained endpoints
# ===========================================================================
# check_setup prints nothing when every endpoint is constrained, every
# register is clocked and no loop is cut by the timer. Inputs that only a
# set_max_delay bounds (the resets) and its count of registers with several
# clocks, which ignores the case analysis at the clock muxes, are left to
# sign-off.
set_corner_parasitics
estimate_parasitics -placement
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} message]
set setup_log [sta::redirect_string_end]
if {$status} {
  fail constrained "check_setup stopped: $message"
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail constrained [string trim $line]
  }
}

# ===========================================================================
# Supplies
# ===========================================================================
# The grid is checked as at floorplanning, since cells before detailed
# placement sit off the rails. Each cell's supply pins are checked below.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "check_power_grid -net $net: $message"
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr unconnected] <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail supply "[expr {$unconnected - 10}] more supply pins are not on their net"
}

# ===========================================================================
# Macros
# ===========================================================================
set die [$block getDieArea]
set grid [expr {round($manufacturing_grid * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "$name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail macros "$name at ($x, $y) dbu is off the [format %.3f $manufacturing_grid] um grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# check_placement on the macros alone: the cells are not legal before
# detailed placement, so they are deleted from this session's copy.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail macros "check_placement: $message"
}

# ===========================================================================
# Verdict
# ===========================================================================
if {$failures} {
  puts "CHECK FLOW FAILED: $failures failures"
  exit 1
}
puts "CHECK FLOW PASSED"
