# ---------------------------------------------------------------------------
# pdn.tcl : Metal1 rails, Metal5 and TopMetal1 straps
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_stage $build_dir/2_2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Strap sizes (um)
# ===========================================================================
set row_height       [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set rail_width       0.44
set topmetal1_width  4.00
set topmetal1_pitch  75.6
set topmetal1_offset 18.9
set stack_columns    4

# VDD! covers only the 38.8 um of a ring nearest its pin edge (47.0 um on the
# queue), so the Metal5 pitch stays below that less one strap width and both
# nets cross it on every macro. A strap that lies over a Metal1 rail cuts the
# rail's via stack to TopMetal1 (PDN-0179), so every strap sits midway between
# two rails, and a pitch of eight rows keeps both nets on that phase.
set metal5_width     2.00
set metal5_pitch     [expr {8 * $row_height}]
set metal5_offset    [expr {$row_height / 2}]

# ===========================================================================
# Core grid
# ===========================================================================
# TopMetal1 straps are the block's supply pins and meet the SoC's TopMetal2.
# The rails reach them through a via stack at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width \
  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_boundary

# Four cuts a level instead of ten keep each stack 1.6 um wide, which frees
# about 7% of the Metal2 and Metal4 tracks for a static drop still under 1%.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ===========================================================================
# SRAM connections
# ===========================================================================
# The core's Metal5 straps run on over the macros and drop onto their Metal4
# supply pins.
define_pdn_grid -name sram -macro -cells [list $ring_master $queue_master] \
  -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0}

add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# ===========================================================================
# Checks
# ===========================================================================
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Macro supply ports reached by a Metal4 to Metal5 via
set port_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      if {[$box getTechVia] ne "NULL"} {
        set via [$box getTechVia]
      } else {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      set bucket [expr {[$box xMin] / (10 * $dbu)}]
      dict lappend port_vias $net,$bucket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set missing 0
set reached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      set found 0
      set first [expr {[$rect xMin] / (10 * $dbu) - 1}]
      set last  [expr {[$rect xMax] / (10 * $dbu)}]
      for {set bucket $first} {$bucket <= $last && !$found} {incr bucket} {
        if {![dict exists $port_vias $net,$bucket]} {
          continue
        }
        foreach via [dict get $port_vias $net,$bucket] {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set found 1
            break
          }
        }
      }
      if {$found} {
        incr reached
      } else {
        incr missing
        puts [format "no via: %s %s at (%.2f %.2f)" [$inst getName] [[$iterm getMTerm] getName] \
          [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}]]
      }
    }
  }
}
puts "macro supply ports reached: $reached, missed: $missing"
if {$missing > 0} {
  error "$missing macro supply ports have no via to the Metal5 straps"
}

save_stage 2_3_pdn
