# ---------------------------------------------------------------------------
# common.tcl : libraries, corners and parasitics for every stage
# ---------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir    $::env(BRX_BUILD)
set sdc_file     $::env(BRX_FUNC_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ===========================================================================
# Corners
# ===========================================================================
define_corners slow fast

read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${ring_master}_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${queue_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${ring_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/${queue_master}_fast_1p32V_m55C.lib

# ===========================================================================
# Parasitics
# ===========================================================================
# The platform's layer values are nominal, and each corner scales them as
# sign-off scales its extraction (corner_rc in settings.tcl).
proc set_corner_parasitics {} {
  set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  global corner_rc
  foreach corner {slow fast} {
    lassign [dict get $corner_rc $corner] res_scale cap_scale
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $res_scale}] \
        -capacitance [expr {$capacitance * $cap_scale}]
    }
    set_wire_rc -corner $corner -signal \
      -resistance [expr {2.07259E-03 * $res_scale}] -capacitance [expr {1.73072E-04 * $cap_scale}]
    set_wire_rc -corner $corner -clock \
      -resistance [expr {2.48603E-03 * $res_scale}] -capacitance [expr {1.44812E-04 * $cap_scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
}

# ===========================================================================
# Database and constraints
# ===========================================================================
# Floorplan, scan and grid need no timing, so an SDC change reruns the flow
# from global placement on.
proc load_stage {database {timing 0}} {
  global sdc_file
  read_db $database
  if {$timing} {
    read_sdc $sdc_file
  }
  set_corner_parasitics
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# ===========================================================================
# Electrical repair
# ===========================================================================
# Sign-off holds every net to the Liberty's slew and capacitance limits and
# to the kit's fanout limit of 8, clocks included. The repair reads no
# fanout limit from the Liberty, so it is set here, and routed wires come out
# longer than the estimates, so slew and capacitance are repaired with a
# margin (percent). Without them, the routed layout had 29 pins over the
# slew limit, SRAM outputs over their capacitance limit and buffers driving
# up to 17 loads.
set repair_slew_margin 20
set repair_cap_margin  20
set repair_max_fanout  8

# Nets with more loads than this get a tree by location in the placement
# stage (place.tcl), with these cells from the leaves up: a leaf buffer
# drives up to eight pins a few tens of microns apart, the next level eight
# leaf buffers over about 150 um, the levels above spans of 500 um and more.
set fanout_tree_min    512
set fanout_tree_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc repair_electrical {} {
  global repair_slew_margin repair_cap_margin repair_max_fanout
  set_max_fanout $repair_max_fanout [current_design]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
