# ---------------------------------------------------------------------------
# synth_netlist.tcl : ABC buffers removed, synthesized netlist counted
# ---------------------------------------------------------------------------

set build_dir $::env(BRX_BUILD)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db build/synth/results/ihp-sg13g2/brx_top/base/1_synth.odb
set block [ord::get_db_block]

# ===========================================================================
# ABC buffers
# ===========================================================================
# ABC's area script ends with 'buffer -c', which put about 64,000 buffers
# into a netlist of 61,000 logic cells. Placement and repair buffer the
# netlist again from its placement, so they are removed here, and the
# netlist that sign-off reads holds only the logic.
set synthesized [llength [$block getInsts]]
remove_buffers
set abc_buffers [expr {$synthesized - [llength [$block getInsts]]}]
write_db $build_dir/1_synth.odb
write_verilog $build_dir/1_synth.v

# ===========================================================================
# Classes
# ===========================================================================
foreach class {all logic buffers ties flops clock_gates macros} {
  set count($class) 0
  set area($class) 0.0
}
proc add {class cell_area} {
  global count area
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  add all $cell_area
  if {[$master isBlock]} {
    add macros $cell_area
  } elseif {[string match sg13g2_buf_* $name]} {
    add buffers $cell_area
  } elseif {[string match sg13g2_tie* $name]} {
    add ties $cell_area
  } else {
    add logic $cell_area
    if {[regexp {^sg13g2_s?df} $name]} {
      add flops $cell_area
    } elseif {[string match *lgcp* $name]} {
      add clock_gates $cell_area
    }
  }
}

# ===========================================================================
# Report
# ===========================================================================
set package [open rtl/brx_pkg.sv]
set taps unknown
regexp {CORR_TAPS\s*=\s*([0-9]+)} [read $package] -> taps
close $package

set report [open $build_dir/synth_cells.txt w]
puts $report "# synthesized netlist after $abc_buffers ABC buffers were removed; CORR_TAPS = $taps"
puts $report [format "%-34s %8s %14s" class cells "area (um2)"]
foreach {class label} {
  all         "all cells"
  logic       "logic without buffers and ties"
  flops       "flops (in logic)"
  clock_gates "clock gates (in logic)"
  buffers     "buffers"
  ties        "ties"
  macros      "macros"
} {
  puts $report [format "%-34s %8d %14.1f" $label $count($class) $area($class)]
}
close $report
puts [exec cat $build_dir/synth_cells.txt]
