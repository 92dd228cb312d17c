# ---------------------------------------------------------------------------
# backend.tcl : clock tree, routing and hand-off settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock tree
# ===========================================================================
# The kit's fanout limit of 8 binds clock nets too, so no cluster may hold
# more sinks than that. Below the trunk the tree builder drives the gates,
# clones and branch buffers, about 1,100 sinks instead of 1.0's 4,871. Each
# level is sized for its load at the slow corner (specification, clock
# tree): a sink cluster of up to eight gate clock pins (4.6 fF each) within
# 100 um takes 50 to 80 fF with its wire, where a sg13g2_buf_8 gives 0.16 to
# 0.18 ns and at most 0.08 ns of slew; the levels above drive two to eight
# buffers over up to 600 um of Metal4 and Metal5, 150 to 300 fF, where a
# sg13g2_buf_16 gives 0.18 to 0.22 ns and at most 0.14 ns of slew. On one
# placement (run R12, clock tree stage), a sg13g2_buf_4 sink level under a
# sg13g2_buf_8 tree put the latest core register at 2.806 ns and needed 583
# balance cells; this sizing gave 2.512 ns with the same skew (0.527 ns),
# and 741 tree buffers against 1.0's 1,410 sg13g2_buf_16.
set cts_root_buffer      sg13g2_buf_16
set cts_tree_buffer      sg13g2_buf_16
set cts_sink_buffer      sg13g2_buf_8
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_cluster_levels   3
set cts_buffer_distance  600

# Trunk and upper tree on Metal4 and Metal5. The router keeps leaf clock nets
# on every signal layer and holds the others to the clock layers. The last
# routed layout, with clock nets free on Metal2 to Metal5, put 70% of the
# upper tree on Metal2 and Metal3, and the stages before routing estimated
# every clock wire at Metal2's 2.49 ohm/um. Clock wires are estimated at the
# mean of Metal4 and Metal5 instead (nominal, per um, as in common.tcl).
set clock_layer_min      Metal4
set clock_layer_max      Metal5
set clock_wire_resistance  6.57738E-04
set clock_wire_capacitance 1.26099E-04

proc set_clock_wire_rc {} {
  global clock_wire_resistance clock_wire_capacitance corner_rc
  foreach corner {slow fast} {
    lassign [dict get $corner_rc $corner] res_scale cap_scale
    set_wire_rc -clock -corner $corner -resistance [expr {$clock_wire_resistance * $res_scale}] \
      -capacitance [expr {$clock_wire_capacitance * $cap_scale}]
  }
}

# Core trunk from the pin to the centre of the register mass, a
# sg13g2_buf_16 every 500 um. The estimates take clock wires at 2.5 ohm/um,
# and 1,200 um between two buffers cost 0.62 ns.
set trunk_buffer         sg13g2_buf_16
set trunk_spacing        500

# One buffer below the trunk's end, at the centre of its loads. Upper trees
# of four and of sixteen regions ({1 4} and {1 4 4}) were slower.
set upper_tree_fanouts   {1}

# Leaf structure. Every core and control register hangs on a leaf buffer,
# and every leaf buffer on a clock gate or, for plain registers, on a branch
# buffer. A leaf buffer drives a cluster of at most eight registers (the
# kit's fanout limit), cut until its estimated load (clock pins and the wire
# of its bounding box, typical corner) stays within 40 fF. Eight register
# clock pins alone take 23.5 fF, so the 25 fF of the size-1 gates of 1.0
# held a cluster to three registers and needed 4,200 gate clones. A
# sg13g2_buf_2 gives 0.092 ns of slew at 40 fF (typical corner, 0.1 ns
# input slew) against the limit of 150 ps, room for the routed leaf nets
# of R6, which came out longer than their estimates.
set leaf_buffer          sg13g2_buf_2
set leaf_max_load        0.040
set leaf_max_fanout      8
set leaf_pin_capacitance 0.00294
set leaf_wire_capacitance 0.000145

# A gate or branch buffer drives at most eight leaf buffers (2.45 fF input
# at the slow corner) within 20 fF. The kit's only gate, sg13g2_slgcp_1, has
# the output stage of a sg13g2_buf_1 (slow corner, 0.1 ns input slew: 0.266
# and 0.226 ns of delay, 0.173 and 0.170 ns of slew at 25 fF), so the branch
# buffer is a sg13g2_buf_1 and gated and plain registers see matching
# stages. Its delay grows by 4.6 ps a femtofarad (slow corner), and the
# routed gate nets of R14, estimated within 45 fF, came out up to about
# 70 fF: the gate stage took 0.15 to 0.50 ns and the leaf stage below it
# 0.13 to 0.37 ns, and those two stages spread the core registers' routed
# arrivals over 1.99 to 2.74 ns (skew 0.75 ns against 0.6). Within 20 fF a
# gate drives two or three leaf buffers a short way apart.
set branch_buffer        sg13g2_buf_1
set gate_max_load        0.020
set gate_max_fanout      8
set leaf_input_capacitance 0.00245

# Lane gates keep a tree from the tree builder below them, and are cloned
# only for clusters of more than 32 registers.
set lane_gate_cluster_size 32
set lane_gate_cluster_span 100

# Cells that delay a branch of the tree, longest first, their nominal delay
# in front of a tree buffer at the slow corner (ns), and the error left.
set balance_cells        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_delays       {0.65 0.38 0.28 0.12}
set balance_tolerance    0.05

# Sink clusters that arrive late on global-route parasitics are tried on a
# nearer upper net (retap_late_clusters in clock_tree.tcl), estimated at
# this delay a micron from the net's driver (ns/um; R18's upper-tree stages
# of about 650 um took 0.2 ns of wire on global-route parasitics), and kept
# where their latest register comes at least retap_gain earlier.
set retap_wire_delay     0.0004
set retap_gain           0.05

# Spread left to the registers of one tree, below the skew targets of 0.6 ns
# (core and control) and 0.5 ns (each lane) by what legalization adds.
set leaf_window          0.45
set lane_leaf_window     0.35

# ===========================================================================
# Timing repair
# ===========================================================================
# Setup is repaired with scan_en held low, as sign-off times the function.
# The enable only ever changes in shift at 25 MHz. Hold is repaired with it
# free, so that the shift paths into SCD are held too. The hold margin of
# the stages before routing was 0.10 ns up to R18, which then ended at
# +0.079 ns after the repair on the routed layout (margin 0.065 ns, every
# net extracted) and had 527 hold cells from the clock tree stage; 0.08 ns
# leaves that last repair to set the final hold slack.
set setup_margin         0.10
set hold_margin          0.08
set repair_tns_percent   100
set repair_passes        10

# The repair on the routed layout reads extracted parasitics, the same as
# sign-off's, and keeps margins of its own. Release
# 1.1's goals keep 1.0's slack, +0.088 ns setup and +0.055 ns hold, where
# 1.0 repaired to +0.05 ns hold and 0.0 setup and ended at +0.0547 and
# +0.088; the margins sit above the goals, since sign-off reads its own
# extraction 1% higher at the slow corner.
set eco_hold_margin      0.065
set eco_setup_margin     0.16

# With the power recovery in the first pass, R21's second pass repaired
# setup to 0.10 ns and its route left +0.054 ns against the goal of
# +0.088 ns, so both passes repair to 0.16 ns.
#
# Power recovery in the first repair on the routed layout (eco.tcl) sizes
# cells down only where the setup slack stays above this. On R17's final
# layout and parasitics, a recovery to 0.10 ns resized 1,761 cells, took
# 7,548 um2 off and left +0.113 ns.
set recover_setup_margin 0.12
# Cells that drive this much load (fF, slow corner) keep their size in the
# recovery (keep_loaded_drivers in eco_procs.tcl): on such nets a size-1
# cell has slews near 2 ns, and the next route's change of the wire moved
# one R24 path by 0.33 ns.
set recover_keep_load    100

# Hold margin of the shift session on the routed layout. Sign-off also times
# the typical corner, which the flow does not load.
set shift_hold_margin    0.08

# ===========================================================================
# Hold repair clear of the synchronizers
# ===========================================================================
# A delay cell in front of a synchronizer's first stage is logic in the
# crossing, and the Gray bus report then fails the bit. The nets from each
# first stage's D pin back through buffers and delay cells to the launching
# register are held out of a first repair, and take plain buffers in a
# second. On R6 the second repair stage's shift session put a delay cell on
# lane 3's rd_gray[2] ahead of the buffers that the first had placed, since
# only the net at the D pin was held out.
proc synchronizer_input_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {![string match *_sync.stage1* [$inst getName]] || $data eq "NULL"} {
      continue
    }
    set net [$data getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lmap name [lsort -unique $nets] {get_nets $name}]
}

proc repair_hold_clear_of_synchronizers {block margin args} {
  set crossing_nets [synchronizer_input_nets $block]
  puts "synchronizer input nets held out of the first hold repair: [llength $crossing_nets]"
  set_dont_touch $crossing_nets
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_touch $crossing_nets
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_use $delay_cells
}

# ===========================================================================
# Global route
# ===========================================================================
# Metal2 holds the macro pins and most local wiring, so it keeps the most
# room in reserve.
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set congestion_iterations 100

# ===========================================================================
# Antennas and fill
# ===========================================================================
set antenna_cell         sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       30
set antenna_route_rounds 5

# Diodes at the SRAM pins
# The router's antenna check reads an SRAM only through its LEF, and
# sign-off's checks do not see the metal and gates inside it. The SRAM LEFs
# give the ratio inside the macro behind an input as up to 82.4
# (ANTENNAMAXAREACAR), 41% of the limit of 200, and check_antennas passed
# SRAM address nets that the GDS reads over the limit. The strict reading of
# the kit's antenna rules (scripts/antenna_strict.sh) counts a driver or
# diode on a net only from the metal layer that joins it.
# Every SRAM input pin and every gate that an SRAM output drives therefore
# gets a diode of its own, named pin_diode_ with the pin's name, placed
# beside it and connected to its net. The pass runs again after each repair
# that edits nets, since a buffer put next to an SRAM input or behind an
# SRAM output moves the pin to a new net or gives the output a new gate.
# Returns {created reconnected}; the caller makes the new cells legal.
set pin_diode_prefix pin_diode_

proc guarded_macro_pins {block} {
  global antenna_cell
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] ||
          ([$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK")} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna_cell} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc guard_macro_pins {block} {
  global antenna_cell pin_diode_prefix
  set master [[ord::get_db] findMaster $antenna_cell]
  set created 0
  set reconnected 0
  set names [dict create]
  foreach iterm [guarded_macro_pins $block] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set name $pin_diode_prefix[regsub -all {[^A-Za-z0-9]} $pin_name _]
    if {[dict exists $names $name]} {
      error "guard_macro_pins: $pin_name and [dict get $names $name] give one diode name, $name"
    }
    dict set names $name $pin_name
    set net [$iterm getNet]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr created
    } else {
      set diode_pin [$diode findITerm A]
      if {[$diode_pin getNet] ne $net} {
        if {[$diode_pin getNet] ne "NULL"} {
          $diode_pin disconnect
        }
        $diode_pin connect $net
        incr reconnected
      }
    }
  }
  puts "diodes at SRAM pins: [dict size $names] pins, $created new, $reconnected moved to the pin's net"
  return [list $created $reconnected]
}

# Plain fill only. Decap cells next to signal wires break M1.b.
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ===========================================================================
# Detailed route
# ===========================================================================
set droute_end_iteration 64
set droute_seed          42

# ===========================================================================
# Routing stages
# ===========================================================================
# A stage after the clock trees: constraints read again with the trees
# built, and the routing layers with their adjustments.
proc load_routing_stage {database} {
  global sdc_file signal_layer_min signal_layer_max route_adjustments
  load_stage $database 1
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $::clock_layer_min-$::clock_layer_max
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  return [ord::get_db_block]
}

# Detailed route with antenna rounds, writing NAME_drc.rpt and
# NAME_antennas.rpt. The router's wires break rules that global routing did
# not foresee, so while any are found, diodes go in and the router runs
# again. Fill that is already placed comes out while the diodes are placed.
# Returns the count of nets still breaking the rules.
proc detailed_route_with_antennas {block name} {
  global build_dir droute_end_iteration droute_seed fill_cells
  global antenna_cell antenna_iterations antenna_margin antenna_route_rounds
  set options [list -output_drc $build_dir/${name}_drc.rpt \
    -droute_end_iter $droute_end_iteration -or_seed $droute_seed -verbose 1]
  detailed_route {*}$options

  set filled 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      set filled 1
      break
    }
  }
  set round 0
  while {[check_antennas -report_file $build_dir/${name}_antennas.rpt] > 0 && $round < $antenna_route_rounds} {
    if {$filled} {
      remove_fillers
    }
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    if {$filled} {
      filler_placement $fill_cells
    }
    detailed_route {*}$options
    incr round
  }
  return [check_antennas -report_file $build_dir/${name}_antennas.rpt]
}

# The stage stops on any router DRC marker left. Antenna violations are
# reported by the stage and carried on: each repair stage routes every net
# again with antenna rounds of its own, and sign-off's antenna check judges
# what the last one leaves.
proc check_route {name} {
  global build_dir
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/${name}_drc.rpt]]]
  puts "router DRC markers: $markers"
  if {$markers > 0} {
    error "the $name route left $markers DRC markers, see $build_dir/${name}_drc.rpt"
  }
}

# ===========================================================================
# Stage report
# ===========================================================================
# Cells, area and slack of a stage: setup at the slow corner by clock, hold
# at the fast corner. Fill and antenna cells are not counted as cells.
# Setup is read with scan_en held low, as in function. Hold is read with it
# free, so that shift paths are included.
proc report_stage_timing {block file} {
  global scan_enable
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && [$master getName] ne "sg13g2_antennanp"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]

  set report [open $file w]
  puts $report [format "%-28s %12d" "cells" $cells]
  puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
  puts $report [format "%-28s %12.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $report ""
  puts $report [format "%-12s %10s %12s %10s %10s" clock "WNS (ns)" "TNS (ns)" violators "hold (ns)"]
  # A search frees the paths of the one before, so each is read at once.
  set rows {}
  set_case_analysis 0 [get_ports $scan_enable]
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set worst [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend rows $clock $wns $tns [llength $paths]
  }
  unset_case_analysis [get_ports $scan_enable]
  foreach {clock wns tns violators} $rows {
    set worst [find_timing_paths -path_group $clock -corner fast -path_delay min -sort_by_slack \
                 -group_path_count 1]
    set hold [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts $report [format "%-12s %10.3f %12.3f %10d %10.3f" $clock $wns $tns $violators $hold]
  }
  close $report
  puts [exec cat $file]
}
