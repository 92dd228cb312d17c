# ---------------------------------------------------------------------------
# pdn.tcl : Metal1 rails, TopMetal1 straps, Metal5 SRAM grid
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_stage $build_dir/2_2_scan.odb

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
# Core grid
# ===========================================================================
# TopMetal1 straps are the block's supply pins and meet the SoC's TopMetal2.
# The cells draw from the Metal1 rails through a via stack at every TopMetal1
# crossing, 37.8 um apart on alternate nets. Metal5 carries supply only over
# the macros, so the channels keep every Metal5 track for horizontal signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.6 -offset 18.9 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ===========================================================================
# SRAM grid
# ===========================================================================
# VDD! covers only the 38.8 um of a macro nearest its pin edge, so the Metal5
# straps over the macros repeat every 25.2 um and each net always crosses it.
define_pdn_grid -name sram -macro -cells [list $ring_master $queue_master] \
  -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 25.2 -offset 6.3

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ===========================================================================
# Report
# ===========================================================================
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_3_pdn
