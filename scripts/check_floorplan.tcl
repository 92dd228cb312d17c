# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, scan and layer targets on a database
# ---------------------------------------------------------------------------

# ===========================================================================
# Targets
# ===========================================================================
set target_utilization  0.53
set utilization_margin  0.01
# Before port buffers, repair, the clock tree and hold buffers the design
# fills less of the core. The outline is sized for 53% at the end, so an
# earlier database may lie up to this much below it. The first routed run
# grew by 2.9 points from legal placement, and global placement comes before
# the port buffers and repair.
set growth_to_come      0.06
set target_aspect       1.4
set aspect_margin       0.1
set target_halo         40.0
set target_chain_count  16
set target_domains {
  lane_clk0 1
  lane_clk1 1
  lane_clk2 1
  lane_clk3 1
  ctrl_clk  1
  core_clk  11
}
set target_sides {
  north {s_axil_* ctrl_irq ctrl_clk core_clk core_rst_n ctrl_rst_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}
  west  {lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane0_* lane1_* lane2_* lane3_*}
  east  {m_axis_*}
  south {scan_in* scan_out* scan_en test_mode}
}
set target_ring_orient  {0 R0 1 R0 2 MX 3 MX 4 R0 5 R0 6 MX 7 MX}
set target_queue_orient MX
set target_signal_max   Metal5
set allowed_pin_layers  {Metal2 Metal3 Metal4 Metal5}

# ===========================================================================
# Inputs
# ===========================================================================
# The flow's settings, then an optional file that overrides some of them,
# then the database with an optional DEF that moves pins or macros.
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
if {[info exists ::env(BRX_CHECK_SETTINGS)] && $::env(BRX_CHECK_SETTINGS) ne ""} {
  source $::env(BRX_CHECK_SETTINGS)
}
source $script_dir/../flow/chains.tcl

read_db $::env(BRX_CHECK_DB)
if {[info exists ::env(BRX_CHECK_DEF)] && $::env(BRX_CHECK_DEF) ne ""} {
  # Fixed macros refuse a move, so this session's copy frees them first.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_def -incremental $::env(BRX_CHECK_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

set failures 0
proc result {rule ok message} {
  global failures
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    incr failures
    puts "FAIL $rule: $message"
  }
}

proc layer_number {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# ===========================================================================
# Settings
# ===========================================================================
result settings.utilization \
  [expr {abs($utilization_target - $target_utilization) <= 1e-6}] \
  "utilization target $utilization_target against $target_utilization"
result settings.aspect \
  [expr {abs($aspect_target - $target_aspect) <= $aspect_margin}] \
  "aspect target $aspect_target against $target_aspect"
result settings.halo [expr {$pin_halo >= $target_halo}] \
  "pin-edge keep-out $pin_halo um against at least $target_halo um"

set sides_ok 1
dict for {side patterns} $target_sides {
  foreach pattern $patterns {
    set found ""
    dict for {flow_side flow_patterns} $pin_sides {
      foreach flow_pattern $flow_patterns {
        if {[string match $flow_pattern $pattern] || [string match $pattern $flow_pattern]} {
          set found $flow_side
        }
      }
    }
    if {$found ne $side} {
      set sides_ok 0
      puts "  $pattern belongs on the $side edge, the settings put it on '$found'"
    }
  }
}
result settings.pins $sides_ok "pin sides in the settings"

set orient_ok 1
foreach {index column row orient} $ring_plan {
  if {[dict get $target_ring_orient $index] ne $orient} {
    set orient_ok 0
    puts "  ring $index is $orient in the settings, [dict get $target_ring_orient $index] in the plan"
  }
}
if {[llength $ring_plan] != 4 * [dict size $target_ring_orient]} {
  set orient_ok 0
}
if {$queue_orient ne $target_queue_orient} {
  set orient_ok 0
  puts "  queue is $queue_orient in the settings, $target_queue_orient in the plan"
}
result settings.orientation $orient_ok "macro orientations in the settings"

set plan_domains [dict create]
set indices {}
foreach {chain clock} $scan_chains {
  dict incr plan_domains $clock
  lappend indices $chain
}
set chains_ok [expr {[llength $indices] == $target_chain_count
                     && [lsort -integer -unique $indices] eq [lsort -integer $indices]
                     && [lindex [lsort -integer $indices] end] == $target_chain_count - 1}]
dict for {clock count} $target_domains {
  if {![dict exists $plan_domains $clock] || [dict get $plan_domains $clock] != $count} {
    set chains_ok 0
    puts "  $clock needs $count chains"
  }
}
if {[dict size $plan_domains] != [dict size $target_domains]} {
  set chains_ok 0
}
result settings.chains $chains_ok "[llength $indices] chains planned over [dict size $plan_domains] domains"

set layers_ok [expr {[layer_number $signal_layer_max] <= [layer_number $target_signal_max]
                     && [layer_number $signal_layer_min] >= 1
                     && [lsearch $allowed_pin_layers $pin_layer_horizontal] >= 0
                     && [lsearch $allowed_pin_layers $pin_layer_vertical] >= 0
                     && [lsearch $supply_layers TopMetal2] < 0}]
result settings.layers $layers_ok \
  "signals $signal_layer_min to $signal_layer_max, pins on $pin_layer_vertical and $pin_layer_horizontal, supplies on $supply_layers"

# ===========================================================================
# Utilization and outline
# ===========================================================================
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells occupy the core without using it
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set lowest [expr {$target_utilization - $utilization_margin - ($has_tree ? 0.0 : $growth_to_come)}]
set highest [expr {$target_utilization + $utilization_margin}]
result utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.2f%% of the core against %.1f%% to %.1f%% (%s)" \
     [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}] \
     [expr {$has_tree ? "with the clock tree" : "before the clock tree"}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  [format "core %.1f x %.1f um, %.2f:1" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# ===========================================================================
# Macro orientation and keep-outs
# ===========================================================================
# The pin edge is the master's edge nearest most of its signal pins, turned
# as the instance is.
proc pin_edge_of {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {south 0 north 0 west 0 east 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
    dict incr sides [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  }
  set side [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
  set turns {
    R0    {south south north north west west east east}
    MX    {south north north south west west east east}
    MY    {south south north north west east east west}
    R180  {south north north south west east east west}
    R90   {south east north west west south east north}
    R270  {south west north east west north east south}
    MXR90 {south west north east west south east north}
    MYR90 {south east north west west north east south}
  }
  return [dict get [dict get $turns [$inst getOrient]] $side]
}

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Cells are held out of the keep-outs only once they are legal, since global
# placement lets them overlap blockages.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth]]
}
set legal 1
foreach cell $cells {
  lassign [$cell getLocation] x y
  if {![dict exists $rows $y] || ($x - [lindex [dict get $rows $y] 0]) % [lindex [dict get $rows $y] 1]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "NOTE keepout: the cells are not legalized yet, so only blockages and macros are checked"
  set cells {}
}

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set orient_ok 1
set keepout_ok 1
set halo [expr {round($target_halo * $dbu)}]
set step [expr {round(5.0 * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {$master eq $ring_master && [regexp $ring_index_pattern $name -> index]} {
    set expected [dict get $target_ring_orient $index]
  } elseif {$master eq $queue_master} {
    set expected $target_queue_orient
  } else {
    set orient_ok 0
    puts "  $name ($master) is no ring or queue of the plan"
    continue
  }
  if {[$macro getOrient] ne $expected} {
    set orient_ok 0
    puts "  $name is [$macro getOrient], the plan turns it $expected"
  }

  # Keep-out strip in front of the pin edge, clipped to the core
  set box [$macro getBBox]
  switch [pin_edge_of $macro] {
    south { set strip [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]] }
    west  { set strip [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] }
  }
  lassign $strip x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set uncovered 0
  set blocked_by_macro ""
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      set covered 0
      foreach blockage $blockages {
        if {[inside $x $y $blockage]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
      foreach other $macros {
        if {$other ne $macro && [inside $x $y [$other getBBox]]} {
          set blocked_by_macro [$other getName]
        }
      }
    }
  }
  if {$uncovered} {
    set keepout_ok 0
    puts "  $name: $uncovered points of its [pin_edge_of $macro] keep-out have no placement blockage"
  }
  if {$blocked_by_macro ne ""} {
    set keepout_ok 0
    puts "  $name: $blocked_by_macro lies within $target_halo um of its pin edge"
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      set keepout_ok 0
      puts "  $name: [$cell getName] is placed in its keep-out"
      break
    }
  }
}
result orientation $orient_ok "[llength $macros] macros against the plan's orientations"
result keepout $keepout_ok "$target_halo um keep-outs on every macro's pin edge"

# ===========================================================================
# Pins
# ===========================================================================
set die [$block getDieArea]
# Edges of all the shapes of a port, one entry for each edge touched
proc side_of {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} {
      lappend sides north
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend sides south
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend sides west
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}
proc centre_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_ok 1
set layers_ok 1
set lane_spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set side [side_of $bterm]
  if {$wanted eq "" || $side ne $wanted} {
    set pins_ok 0
    puts "  $name is on the '$side' edge, the plan puts it on '$wanted'"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $allowed_pin_layers $layer] < 0} {
        set layers_ok 0
        puts "  pin $name is on $layer"
      }
    }
  }
  if {[regexp {^lane_clk([0-9])$|^lane([0-9])_} $name -> clock_lane data_lane]} {
    set lane "$clock_lane$data_lane"
    set y [lindex [centre_of $bterm] 1]
    if {[dict exists $lane_spans $lane]} {
      lassign [dict get $lane_spans $lane] low high
      dict set lane_spans $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set lane_spans $lane [list $y $y]
    }
  }
}

# Lanes north to south, each lane's pins together
for {set lane 1} {$lane < $lane_count} {incr lane} {
  set above [dict get $lane_spans [expr {$lane - 1}]]
  set here [dict get $lane_spans $lane]
  if {[lindex $here 1] >= [lindex $above 0]} {
    set pins_ok 0
    puts "  lane $lane's pins reach above lane [expr {$lane - 1}]'s"
  }
}

# Clock pins side by side
lassign [centre_of [$block findBTerm ctrl_clk]] ctrl_x
lassign [centre_of [$block findBTerm core_clk]] core_x
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [side_of $bterm] ne "north"} {
    continue
  }
  set x [lindex [centre_of $bterm] 0]
  if {$x > min($ctrl_x, $core_x) && $x < max($ctrl_x, $core_x)} {
    set pins_ok 0
    puts "  [$bterm getName] lies between ctrl_clk and core_clk"
  }
}
result pins $pins_ok "[llength [$block getBTerms]] ports on their edges, lanes in order"

# ===========================================================================
# Layers
# ===========================================================================
# Layers that a routed net's wire uses
proc wire_layers {wire} {
  set layers {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    lappend layers [$path cget -layer]
    while {[$iterator getNextShape $shape]} {
      lappend layers [$shape cget -layer]
    }
  }
  return [lsort -unique [lsearch -all -inline -not $layers NULL]]
}

set top [layer_number $target_signal_max]
if {[$block getMaxRoutingLayer] > $top} {
  set layers_ok 0
  puts "  the database allows signal routing up to level [$block getMaxRoutingLayer]"
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          set layers_ok 0
          puts "  [$net getName] has a strap on TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  foreach layer [wire_layers $wire] {
    if {[$layer getRoutingLevel] > $top || [$layer getRoutingLevel] == 0} {
      set layers_ok 0
      puts "  [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
result layers $layers_ok "pins and $wired routed signal nets at or below $target_signal_max, TopMetal2 free"

# ===========================================================================
# Scan chains
# ===========================================================================
set first_stages [synchronizer_first_stages $block $::env(BRX_CHECK_SYNCHRONIZERS)]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    incr plain_flops
  }
}
result scan.flops [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops registers without scan"

# Scan inputs and ports that a net reaches, through repair buffers
proc scan_loads {net} {
  set flops {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [scan_loads [$output getNet]] more_flops more_ports
        set flops [concat $flops $more_flops]
        set ports [concat $ports $more_ports]
      }
    }
  }
  return [list $flops $ports]
}

set stitched 0
for {set chain 0} {$chain < $target_chain_count} {incr chain} {
  set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"
      && [llength [lindex [scan_loads [$scan_in getNet]] 0]]} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "NOTE scan.chains: no chain is stitched yet, the plan in the settings was checked"
} else {
  set chains_ok 1
  set seen [dict create]
  set domain_chains [dict create]
  for {set chain 0} {$chain < $target_chain_count} {incr chain} {
    set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
    set scan_out [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      set chains_ok 0
      puts "  chain $chain has no connected ports"
      continue
    }
    set net [$scan_in getNet]
    set domains {}
    set last ""
    set length 0
    set reached 0
    while {1} {
      lassign [scan_loads $net] flops ports
      if {[lsearch $ports $scan_out] >= 0} {
        set reached 1
      }
      set next [lindex $flops 0]
      if {[llength $flops] != 1 || [dict exists $seen [$next getName]]} {
        break
      }
      dict set seen [$next getName] $chain
      set root [clock_root [$next findITerm CLK]]
      if {[lsearch $domains $root] < 0} {
        lappend domains $root
      }
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$reached} {
      set chains_ok 0
      puts "  chain $chain does not reach ${scan_out_port}\[$chain\] ($length registers traced)"
    }
    if {[llength $domains] != 1} {
      set chains_ok 0
      puts "  chain $chain crosses the domains $domains"
    } else {
      dict incr domain_chains [lindex $domains 0]
    }
    if {$last ne "" && [lsearch -exact $first_stages [$last getName]] >= 0} {
      set chains_ok 0
      puts "  chain $chain ends on the synchronizer first stage [plain_name [$last getName]]"
    }
  }
  if {[dict size $seen] != $scan_flops} {
    set chains_ok 0
    puts "  [expr {$scan_flops - [dict size $seen]}] scan flops lie on no chain"
  }
  dict for {clock count} $target_domains {
    if {![dict exists $domain_chains $clock] || [dict get $domain_chains $clock] != $count} {
      set chains_ok 0
      puts "  $clock has [expr {[dict exists $domain_chains $clock] ? [dict get $domain_chains $clock] : 0}] chains, the plan $count"
    }
  }
  result scan.chains $chains_ok "$stitched chains stitched over [dict size $seen] registers"
}

# ===========================================================================
# Verdict
# ===========================================================================
if {$failures} {
  puts "CHECK FLOORPLAN FAILED: $failures rules"
  exit 1
}
puts "CHECK FLOORPLAN PASSED"
