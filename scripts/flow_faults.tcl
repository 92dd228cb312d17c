# ---------------------------------------------------------------------------
# flow_faults.tcl : broken copies of a database for the CI gate's self-test
# ---------------------------------------------------------------------------

read_db $::env(BRX_CHECK_DB)
set block [ord::get_db_block]
set fault $::env(BRX_FAULT)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![info exists cell] && [$master findMTerm SCD] ne "NULL"} {
    set cell $inst
  }
}
lassign [lsort [lmap macro $macros {$macro getName}]] first second

switch $fault {
  unconstrained {
    # An output port on a register's Q with no output delay
    set port [odb::dbBTerm_create [[$cell findITerm Q] getNet] selftest_probe]
    $port setIoType OUTPUT
  }
  macro_off_grid {
    set macro [$block findInst $first]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + 1}] $y
    $macro setPlacementStatus FIRM
  }
  macro_overlap {
    set macro [$block findInst $second]
    lassign [[$block findInst $first] getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + 100000}] $y
    $macro setPlacementStatus FIRM
  }
  macro_outside {
    set macro [$block findInst $first]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {[[$block getDieArea] xMax] - 10000}] $y
    $macro setPlacementStatus FIRM
  }
  supply {
    [$cell findITerm VDD] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(BRX_FAULT_DB)
