# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macro strips, pins and tracks
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
load_stage $::env(BRX_SYNTH_DB)
set block [ord::get_db_block]

# ===========================================================================
# Measured area
# ===========================================================================
# The scan stage swaps every flop for its larger twin, so that growth is
# counted exactly here.
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set macros     {}
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
      set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
      set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
  }
}

# ===========================================================================
# Outline
# ===========================================================================
set site_width  0.48
set row_height  3.78
set core_area   [expr {((1 + $repair_growth) * ($cell_area + $scan_area) + $macro_area) / $utilization_target}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_target) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ===========================================================================
# Regions
# ===========================================================================
set ring_lib    [[ord::get_db] findMaster $ring_master]
set queue_lib   [[ord::get_db] findMaster $queue_master]
set ring_width   [expr {double([$ring_lib getWidth]) / $dbu}]
set ring_height  [expr {double([$ring_lib getHeight]) / $dbu}]
set queue_width  [expr {double([$queue_lib getWidth]) / $dbu}]
set queue_height [expr {double([$queue_lib getHeight]) / $dbu}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

set spine       [expr {$core_width - $west_band - $east_band - 2 * $ring_width}]
set south_band  [expr {$queue_height + $pin_halo + $queue_channel}]
set channel     [expr {($core_height - $north_band - 4 * $ring_height - $back_gap - $south_band) / 2}]

if {$spine < $min_spine} {
  error "spine of [format %.1f $spine] um is below $min_spine um: the outline is too narrow for the macro columns"
}
if {$channel < 2 * $pin_halo + 40} {
  error "channels of [format %.1f $channel] um leave no room between the ring halos"
}

# Snap a core coordinate down to the site or row grid.
proc snap {value origin pitch} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

# ===========================================================================
# Macros
# ===========================================================================
set column_x(west) [snap [expr {$core_left + $west_band}] $core_left $site_width]
set column_x(east) [snap [expr {$core_right - $east_band - $ring_width}] $core_left $site_width]

set row_top(0) [expr {$core_top - $north_band}]
set row_top(1) [expr {$row_top(0) - $ring_height - $channel}]
set row_top(2) [expr {$row_top(1) - $ring_height - $back_gap}]
set row_top(3) [expr {$row_top(2) - $ring_height - $channel}]

foreach {index column row orient} $ring_plan {
  set plan($index) [list $column_x($column) \
                      [snap [expr {$row_top($row) - $ring_height}] $core_bottom $row_height] $orient]
}

set rings_found 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $ring_master} {
    if {![regexp $ring_index_pattern [$inst getName] -> index] || ![info exists plan($index)]} {
      error "ring macro [$inst getName] matches no entry of the ring plan"
    }
    lassign $plan($index) x y orient
    incr rings_found
  } elseif {$master eq $queue_master} {
    set x [snap [expr {$core_right - $queue_width}] $core_left $site_width]
    set y $core_bottom
    set orient $queue_orient
  } else {
    error "macro [$inst getName] of $master has no place in the plan"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
if {$rings_found != [llength $ring_plan] / 4} {
  error "found $rings_found ring macros, the plan has [expr {[llength $ring_plan] / 4}]"
}

# ===========================================================================
# Keep-outs
# ===========================================================================
# Each macro is blocked with a 40 um strip in front of its pin edge and a
# narrow strip on the other three. The gap between back-to-back rings is
# blocked whole, since no cell there could reach a pin.
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MY  { return south }
    MX - R180 { return north }
    default  { error "macro [$inst getName] is turned to [$inst getOrient], the plan keeps pin edges horizontal" }
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set halo_south $side_halo
  set halo_north $side_halo
  if {[pin_edge $inst] eq "south"} {
    set halo_south $pin_halo
  } else {
    set halo_north $pin_halo
  }
  set side [expr {round($side_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $side, round($core_left * $dbu))}] \
    [expr {max([$box yMin] - round($halo_south * $dbu), round($core_bottom * $dbu))}] \
    [expr {min([$box xMax] + $side, round($core_right * $dbu))}] \
    [expr {min([$box yMax] + round($halo_north * $dbu), round($core_top * $dbu))}]
}

foreach column {west east} {
  odb::dbBlockage_create $block \
    [expr {round(($column_x($column) - $side_halo) * $dbu)}] \
    [expr {round(([lindex $plan(4) 1] + $ring_height) * $dbu)}] \
    [expr {round(($column_x($column) + $ring_width + $side_halo) * $dbu)}] \
    [expr {round([lindex $plan(2) 1] * $dbu)}]
}

cut_rows

# ===========================================================================
# Ties
# ===========================================================================
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ===========================================================================
# Pins
# ===========================================================================
# Ports of one glob, in bus order.
proc ports_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_row {names side start pitch} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set position $start
  foreach name $names {
    switch $side {
      north { set location [list $position $die_height]; set layer $pin_layer_vertical }
      south { set location [list $position 0];           set layer $pin_layer_vertical }
      west  { set location [list 0 $position];           set layer $pin_layer_horizontal }
      east  { set location [list $die_width $position];  set layer $pin_layer_horizontal }
    }
    if {$side eq "north" || $side eq "south"} {
      set size {0.26 1.0}
      set position [expr {$position + $pitch}]
    } else {
      set size {1.0 0.26}
      set position [expr {$position - $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

# Lanes, north to south, each centred on its share of the west edge
set lane_share [expr {$core_height / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [concat lane_clk$lane [ports_of lane${lane}_*]]
  set centre [expr {$core_top - ($lane + 0.5) * $lane_share}]
  place_row $names west [expr {$centre + $pin_pitch * ([llength $names] - 1) / 2.0}] $pin_pitch
}

# Register slave, both clocks side by side in the middle of the north edge
set axil [ports_of s_axil_*]
set half [expr {[llength $axil] / 2}]
set north [concat [ports_of lane_rst*_n] core_rst_n ctrl_rst_n \
             [lrange $axil 0 [expr {$half - 1}]] ctrl_clk core_clk \
             [lrange $axil $half end] ctrl_irq]
set clock_slot [lsearch $north ctrl_clk]
place_row $north north \
  [expr {$die_width / 2 - ($clock_slot + 0.5) * $pin_pitch}] $pin_pitch

# Stream beside the queue's logic
set stream [ports_of m_axis_*]
place_row $stream east \
  [expr {$core_bottom + $south_band + $pin_pitch * [llength $stream]}] $pin_pitch

# Scan pairs under the region that each chain serves
set chain_count [expr {[llength $scan_chains] / 2}]
set edge_chains 0
foreach {chain clock} $scan_chains {
  if {$clock ne $scan_clock} {
    incr edge_chains
  }
}
foreach {chain clock} $scan_chains {
  if {$chain < $edge_chains} {
    set x [expr {$core_left + $west_band * ($chain + 0.5) / $edge_chains}]
  } else {
    set share [expr {($core_width - $west_band) / ($chain_count - $edge_chains)}]
    set x [expr {$core_left + $west_band + ($chain - $edge_chains + 0.5) * $share}]
  }
  place_row [list "${scan_in_port}\[$chain\]" "${scan_out_port}\[$chain\]"] south $x $pin_pitch
}
place_row [list $scan_enable test_mode] south [expr {$die_width / 2}] $pin_pitch

# ===========================================================================
# Report
# ===========================================================================
set report [open $build_dir/floorplan.txt w]
puts $report [format "%-24s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.1f um2" "scan twins add" $scan_area]
puts $report [format "%-24s %12.3f" "repair and tree growth" $repair_growth]
puts $report [format "%-24s %12.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-24s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.3f" "core aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-24s %12.1f um" "spine" $spine]
puts $report [format "%-24s %12.1f um" "channels A and B" $channel]
puts $report [format "%-24s %12.1f um" "south band" $south_band]
puts $report [format "%-24s %12.1f %%" "utilization now" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build_dir/floorplan.txt]

save_stage 2_1_floorplan
