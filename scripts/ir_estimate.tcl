# ---------------------------------------------------------------------------
# ir_estimate.tcl : vectorless static IR drop at the typical corner
# ---------------------------------------------------------------------------

set flow_dir     [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set build_dir    $::env(BRX_BUILD)
set database     $::env(BRX_IR_DB)
set sdc_file     $::env(BRX_FUNC_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set report_dir   $build_dir/ir
file mkdir $report_dir

# ===========================================================================
# Settings
# ===========================================================================
set supply_voltage  1.20
set drop_limit_pct  3.0
set input_activity  0.1

# The SoC's TopMetal2 straps run east to west, one VDD and one VSS strap in
# every tm2_pitch, VDD first at a quarter pitch above the core edge. Every
# crossing with a block TopMetal1 strap of the same net is a feed point.
set tm2_pitch       151.2
if {[info exists ::env(BRX_IR_TM2_PITCH)]} {
  set tm2_pitch $::env(BRX_IR_TM2_PITCH)
}
set tm2_width       4.0
set feed_layer      TopMetal1

# ===========================================================================
# Libraries and database
# ===========================================================================
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${ring_master}_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${queue_master}_typ_1p20V_25C.lib
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The flow scales the layer resistances in the database for timing, so the
# sheet and cut resistances of the kit's technology LEF are put back.
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> - value]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      $layer setResistance $value
    }
  }
}
close $tech_lef

# Cells from global placement are legalized here, in memory only, so that
# their supply pins sit on the rails.
if {[catch {check_placement} message]} {
  puts "placement not legal, legalizing for the estimate"
  detailed_placement
}

# ===========================================================================
# Power
# ===========================================================================
# Vectorless: every input toggles on 10% of its clock's cycles and OpenSTA
# carries the activity through the logic. The clocks are ideal before the
# tree is built, so clock buffers are not counted.
read_sdc $sdc_file
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
estimate_parasitics -placement
set_power_activity -input -activity $input_activity -duty 0.5

report_power

# ===========================================================================
# Feed points
# ===========================================================================
# BRX_IR_SOURCES may name a file of "NET LAYER X Y" lines that replaces the
# TopMetal2 crossings.
set core [$block getCoreArea]
foreach net {VDD VSS} {
  set sources($net) {}
}
if {[info exists ::env(BRX_IR_SOURCES)]} {
  set feed_note "from $::env(BRX_IR_SOURCES)"
  set source_file [open $::env(BRX_IR_SOURCES)]
  while {[gets $source_file line] >= 0} {
    if {[llength $line] == 4} {
      lassign $line net layer x y
      lappend sources($net) [list $layer $x $y]
    }
  }
  close $source_file
} else {
  set feed_note "at TopMetal2 straps every $tm2_pitch um"
  foreach {net phase} {VDD 0.25 VSS 0.75} {
    set strap_x {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $feed_layer} {
          lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    set strap_x [lsort -real -unique $strap_x]
    set y [expr {[$core yMin] / double($dbu) + $phase * $tm2_pitch}]
    while {$y < [$core yMax] / double($dbu)} {
      foreach x $strap_x {
        lappend sources($net) [list $feed_layer $x [format %.2f $y]]
      }
      set y [expr {$y + $tm2_pitch}]
    }
  }
}

# Feed points as signoff's [power] sources
set toml [open $report_dir/sources.toml w]
foreach net {VDD VSS} {
  set lines {}
  set points {}
  foreach point $sources($net) {
    lassign $point layer x y
    lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
    if {[llength $points] == 4} {
      lappend lines [join $points ", "]
      set points {}
    }
  }
  if {[llength $points] > 0} {
    lappend lines [join $points ", "]
  }
  puts $toml "sources.$net = \[\n  [join $lines ",\n  "],\n\]"
}
close $toml

# ===========================================================================
# Static IR drop
# ===========================================================================
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach {net level} [list VDD $supply_voltage VSS 0.0] {
  if {[llength $sources($net)] == 0} {
    error "no feed points for $net"
  }
  set vsrc_file $report_dir/$net.vsrc
  set vsrc [open $vsrc_file w]
  foreach point $sources($net) {
    lassign $point layer x y
    puts $vsrc [format "%.3f,%.3f,%.2f,%.3f" $x $y $tm2_width $level]
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $report_dir/$net.voltage.csv

  # Worst and mean drop over the instance supply pins
  set worst 0.0
  set total 0.0
  set count 0
  set worst_at ""
  set voltage_file [open $report_dir/$net.voltage.csv]
  gets $voltage_file
  while {[gets $voltage_file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $level)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.1f, %.1f)" $instance $x $y]
    }
  }
  close $voltage_file
  set result($net) [list [llength $sources($net)] [expr {1e3 * $total / $count}] \
    [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply_voltage}] $worst_at]
}

# ===========================================================================
# Report
# ===========================================================================
set failed {}
set summary [open $report_dir/ir_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "database $database"
  puts $channel "typical corner, $supply_voltage V, input activity $input_activity, feed $feed_note"
  puts $channel [format "%-5s %8s %10s %10s %8s %8s  %s" net feeds "mean mV" "worst mV" "worst %" "limit %" "worst at"]
  foreach net {VDD VSS} {
    lassign $result($net) feeds mean worst percent where
    puts $channel [format "%-5s %8d %10.3f %10.3f %8.3f %8.1f  %s" $net $feeds $mean $worst $percent $drop_limit_pct $where]
  }
}
close $summary
foreach net {VDD VSS} {
  if {[lindex $result($net) 3] > $drop_limit_pct} {
    lappend failed $net
  }
}
if {[llength $failed] > 0} {
  error "static IR drop over $drop_limit_pct% on $failed"
}
