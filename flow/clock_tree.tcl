# ---------------------------------------------------------------------------
# clock_tree.tcl : clock tree queries, edits and report, shared by the
#                  clock tree stage and the repair on the routed layout
# ---------------------------------------------------------------------------

# Parasitics after an edit of the tree. The clock tree stage estimates them
# from placement; the repair on the routed layout keeps the extracted ones
# and sets this to nothing.
set ::clock_tree_refresh {estimate_parasitics -placement}

# Parasitics before the balance edits the tree, once it has read the
# arrivals. The resizer stopped with a floating-point fault where cells went
# in with global-route parasitics loaded, so the balance after global
# routing reads its arrivals on those and edits on placement estimates.
set ::clock_tree_before_edit {}

proc refresh_parasitics {} {
  eval $::clock_tree_refresh
}

# ===========================================================================
# Tree queries
# ===========================================================================
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_gate_output {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_clock_gate [$driver getInst]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net behind a clock pin's mux, or the pin's own net without one. The
# control pin reaches its mux through the delay cells of the balance. The
# routing stages hang antenna diodes on clock nets, and the walk leaves them
# out.
proc tree_root_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set walk $net
  while {1} {
    set loads {}
    foreach iterm [$walk getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm S] ne "NULL"} {
      return [output_net $inst]
    }
    if {![is_tree_buffer $inst] || [output_net $inst] eq "NULL"} {
      break
    }
    set walk [output_net $inst]
  }
  return $net
}

# Register clock pins below a net, through buffers, and through clock gates
# unless gated is 0. Muxes end the walk. Each entry is {iterm gated}.
proc tree_sinks {net {gated 1} {through_gate 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_tree_buffer $inst]} {
      if {[output_net $inst] ne "NULL"} {
        lappend sinks {*}[tree_sinks [output_net $inst] $gated $through_gate]
      }
    } elseif {[is_clock_gate $inst]} {
      if {$gated && [output_net $inst] ne "NULL"} {
        lappend sinks {*}[tree_sinks [output_net $inst] $gated 1]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm $through_gate]
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Minimum, mean and maximum late arrival of a list of {iterm gated}.
proc arrival_range {sinks} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach sink $sinks {
    set time [arrival [lindex $sink 0]]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set sum [expr {$sum + $time}]
  }
  return [list $low [expr {$sum / max(1, [llength $sinks])}] $high]
}

# ===========================================================================
# Tree edits
# ===========================================================================
# A delay cell of the balance, by its master.
proc is_balance_cell {inst} {
  global balance_cells
  return [expr {[lsearch -exact $balance_cells [[$inst getMaster] getName]] >= 0}]
}

# Takes a one-input tree cell out and joins its loads to its input net.
proc remove_tree_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells in front of the given loads of a net, placed at the first of
# them, until the sinks' mean has moved by shift (ns). The largest cell that does not overshoot is
# taken each time, so the last step is one buffer.
proc delay_branch {block load_iterms sinks shift name} {
  global balance_cells balance_tolerance
  set start [lindex [arrival_range $sinks] 1]
  lassign [[[lindex $load_iterms 0] getInst] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set count 0
  foreach cell $balance_cells {
    while {1} {
      set before [lindex [arrival_range $sinks] 1]
      set remaining [expr {$shift - ($before - $start)}]
      if {$remaining < $balance_tolerance} {
        return $count
      }
      set pins {}
      foreach iterm $load_iterms {
        lappend pins [get_pins [$iterm getName]]
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${name}_$count -net_name ${name}_${count}_clk
      refresh_parasitics
      # The tool appends a number to the names, so the cell is found by pin.
      set inst [[driver_of [[lindex $load_iterms 0] getNet]] getInst]
      set step [expr {[lindex [arrival_range $sinks] 1] - $before}]
      if {$step > $remaining + $balance_tolerance} {
        # Too long: take it out again and try the next smaller cell.
        remove_tree_cell $inst
        refresh_parasitics
        break
      }
      incr count
      set load_iterms [list [$inst findITerm A]]
    }
  }
  return $count
}

# Registers below the root nets by the net that clocks them, each group with
# the pins that a delay cell goes in front of: the input of the tree buffer
# or clock gate that drives the net, or the registers themselves on a root
# net.
proc leaf_drivers {root_nets} {
  global cts_cluster_size
  set leaves {}
  set nets $root_nets
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend nets [output_net $inst]
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend registers [list $load 0]
      }
    }
    if {![llength $registers]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [is_tree_buffer [$driver getInst]]} {
      lappend leaves [list [[$driver getInst] findITerm A]] $registers
    } elseif {$driver ne "" && [is_clock_gate [$driver getInst]]} {
      lappend leaves [list [[$driver getInst] findITerm CLK]] $registers
    } elseif {[llength $registers] <= $cts_cluster_size} {
      lappend leaves [lmap register $registers {lindex $register 0}] $registers
    }
  }
  return $leaves
}

# Delay cells in front of every leaf buffer whose registers arrive more than
# window before the latest register below the root nets. A cell is taken
# only where its nominal delay fits, so no leaf passes the latest one.
proc balance_leaves {root_nets window name {passes 4}} {
  global balance_cells balance_delays balance_tolerance
  set count 0
  # The latest arrival is read once. Read again in each pass, it crept up
  # wherever a cell came out longer than its nominal delay, and the leaves
  # chased it: one run put 6,373 cells into the core tree and moved its
  # latest register by 0.4 ns.
  set latest ""
  for {set pass 0} {$pass < $passes} {incr pass} {
    set leaves [leaf_drivers $root_nets]
    set ranges {}
    set highest -1e9
    foreach {loads registers} $leaves {
      set range [arrival_range $registers]
      lappend ranges $loads $range
      set highest [expr {max($highest, [lindex $range 2])}]
    }
    if {$latest eq ""} {
      set latest $highest
    }
    set floor [expr {$latest - $window}]
    eval $::clock_tree_before_edit
    set inserted 0
    foreach {loads range} $ranges {
      lassign $range low mean high
      foreach cell $balance_cells delay $balance_delays {
        if {$delay <= $floor - $low + $balance_tolerance && $delay <= $latest - $high} {
          lassign [[[lindex $loads 0] getInst] getLocation] x y
          set pins {}
          foreach load $loads {
            lappend pins [get_pins [$load getName]]
          }
          insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${name}_$count -net_name ${name}_${count}_clk
          incr count
          incr inserted
          break
        }
      }
    }
    if {$inserted == 0} {
      break
    }
    refresh_parasitics
  }
  return $count
}

# Nets of the core tree that are not behind a clock gate: the root net and
# the output of every tree buffer below it.
proc core_tree_nets {root} {
  set found [list $root]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {![[$inst getMaster] isBlock] && [is_tree_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend found [output_net $inst]
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The core tree net that a clock mux test input is hung on: one within the
# buffer distance of the input that arrives at or before the target, has
# room for one more load, and costs the least, counting 100 um for each
# delay cell still needed. Where no net in reach arrives in time, the
# nearest one in reach is taken, which is most often a leaf. Without the
# reach, the trunk's first net was chosen for a lane mux 3,000 um away, and
# its wire slowed the whole core tree by 0.5 ns. The pin's own net is left
# out, since a load there slows the whole trunk.
proc test_input_tap {nets iterm target} {
  global cts_cluster_size balance_delays cts_buffer_distance
  lassign [$iterm getAvgXY] found x y
  set reach [expr {$cts_buffer_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set step [lindex $balance_delays 0]
  set best ""
  set best_cost 1e12
  set late ""
  set late_distance 1e12
  foreach net $nets {
    set loads [lsearch -all -inline -not [$net getITerms] [driver_of $net]]
    if {[llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
      continue
    }

    # A leaf net drives registers through a size-1 driver, and a mux input
    # hung on one put 0.31 ns of slew on lane 3's registers.
    set leaf 0
    foreach load $loads {
      set inst [$load getInst]
      if {![is_tree_buffer $inst] && ![is_clock_gate $inst] && [$inst findITerm S] eq "NULL"} {
        set leaf 1
      }
    }
    if {$leaf} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set time [arrival [lindex $loads 0]]
    if {$time > $target} {
      if {$distance < $late_distance} {
        set late $net
        set late_distance $distance
      }
      continue
    }
    set cells [expr {ceil(($target - $time) / $step)}]
    set cost [expr {$distance / 1000.0 + 100.0 * $cells}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best $late
  }
  if {$best eq ""} {
    error "no core tree net within reach of [$iterm getName]"
  }
  return $best
}

# ===========================================================================
# Gate clusters
# ===========================================================================
# Splits a list of {iterm x y} into clusters of at most size entries and at
# most span (dbu) on either side, by recursive bisection along the longer
# side of their bounding box. Each cut is put where the two halves get whole
# shares of the clusters needed, so that clusters come out nearly full. The
# registers of one bank lie interleaved with other banks over hundreds of
# microns, so count alone gave clusters 400 um across.
proc bisect_sinks {sinks size {span 1e12}} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [bisect_sinks [lrange $sorted $cut end] $size $span]]
}

# Estimated load of a driver at the centre of a cluster of {iterm x y}: the
# input pins, each of pin_cap (pF, a register clock pin by default), and a
# Steiner tree over the bounding box, in pF.
proc cluster_load {sinks {pin_cap ""}} {
  global leaf_pin_capacitance leaf_wire_capacitance
  if {$pin_cap eq ""} {
    set pin_cap $leaf_pin_capacitance
  }
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                 / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  # Steiner length over half-perimeter, by pin count (driver included)
  set factors {1.0 1.0 1.0 1.0 1.08 1.15 1.22 1.28 1.34 1.40}
  set factor [lindex $factors [expr {min($count + 1, [llength $factors] - 1)}]]
  return [expr {$count * $pin_cap + $factor * $span * $leaf_wire_capacitance}]
}

# Splits a list of {iterm x y} in halves along the longer side until every
# cluster is within the fanout limit and its estimated load within the
# load limit: by default the leaf limits for register clock pins, or the
# given fanout, load (pF) and input pin capacitance (pF).
proc load_clusters {sinks {max_fanout ""} {max_load ""} {pin_cap ""}} {
  global leaf_max_load leaf_max_fanout
  if {$max_fanout eq ""} {
    set max_fanout $leaf_max_fanout
  }
  if {$max_load eq ""} {
    set max_load $leaf_max_load
  }
  set count [llength $sinks]
  if {$count <= 1 || ($count <= $max_fanout && [cluster_load $sinks $pin_cap] <= $max_load)} {
    return [list $sinks]
  }
  set clusters {}
  foreach half [bisect_sinks $sinks [expr {($count + 1) / 2}]] {
    lappend clusters {*}[load_clusters $half $max_fanout $max_load $pin_cap]
  }
  return $clusters
}

proc sink_locations {iterms} {
  return [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
}

# Mean location of a list of entries whose first element is an iterm, such
# as {iterm x y} clusters or {iterm gated} sinks, in dbu.
proc mean_location {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {max(1, [llength $entries])}]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Places an instance with its centre at a point (dbu).
proc place_centred {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setOrient R0
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Places an instance with its centre at the mean of a cluster's pins.
proc place_at_centroid {inst cluster} {
  place_centred $inst [mean_location $cluster]
}

# A new net of the same signal type as model, driven by output of inst and
# loading the cluster's pins.
proc drive_cluster {block inst output model name cluster} {
  set net [odb::dbNet_create $block $name]
  $net setSigType [$model getSigType]
  [$inst findITerm $output] connect $net
  foreach sink $cluster {
    [lindex $sink 0] connect $net
  }
  return $net
}

# ===========================================================================
# Trunk
# ===========================================================================
# Centre of the bounding box of the register clock pins below a net, in
# dbu: the point whose farthest register is nearest.
proc sink_span_centre {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[lindex $sink 0] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Points from start to target at steps equal steps, along y first or x
# first, both ends included.
proc chain_points {start target steps y_first} {
  lassign $start sx sy
  lassign $target tx ty
  set first [expr {$y_first ? abs($ty - $sy) : abs($tx - $sx)}]
  set length [expr {abs($ty - $sy) + abs($tx - $sx)}]
  set xsign [expr {$tx >= $sx ? 1 : -1}]
  set ysign [expr {$ty >= $sy ? 1 : -1}]
  set points {}
  for {set step 0} {$step <= $steps} {incr step} {
    set run [expr {$length * $step / double(max(1, $steps))}]
    set leg [expr {min($run, $first)}]
    if {$y_first} {
      lappend points [list [expr {$sx + $xsign * ($run - $leg)}] [expr {$sy + $ysign * $leg}]]
    } else {
      lappend points [list [expr {$sx + $xsign * $leg}] [expr {$sy + $ysign * ($run - $leg)}]]
    }
  }
  return $points
}

# A chain of buffers at the given points, the first loading input. Returns
# the last buffer's output net.
proc buffer_chain {block input points cell name} {
  set master [[ord::get_db] findMaster $cell]
  set step 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_${step}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $buffer setOrient R0
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set input $output
    incr step
  }
  return $input
}

# A chain of buffers from the core trunk net whose driver lies nearest to
# an iterm, across first and then down, one buffer at the trunk driver and
# the rest at equal steps of at most spacing (um), the last at the iterm.
# Returns the last buffer's output net.
proc trunk_branch {block iterm cell spacing name} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {![regexp {^core_clk_trunk_[0-9]+_net$} [$net getName]]} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set start [list $dx $dy]
    }
  }
  if {$best eq ""} {
    error "no core trunk net for [$iterm getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set steps [expr {max(1, int(ceil($best_distance / ($spacing * $dbu))))}]
  return [buffer_chain $block $best [chain_points $start [list $x $y] $steps 0] $cell $name]
}

# A chain of buffers from a clock pin to a point, down first and then
# across, one at the pin and the rest at equal steps of at most spacing
# (um). Every load of the pin's net moves to the last buffer's output,
# which is returned.
proc build_trunk {block port target cell spacing} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found px py
  lassign $target tx ty
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {abs($py - $ty) + abs($px - $tx)}]
  set steps [expr {max(1, int(ceil($length / ($spacing * $dbu))))}]
  set loads [$net getITerms]
  set tap [buffer_chain $block $net [chain_points [list $px $py] $target $steps 1] $cell ${port}_trunk]
  foreach load $loads {
    $load connect $tap
  }
  return $tap
}

# An upper tree of placed buffers under net: the loads are split into as
# many regions as the first entry of fanouts by bisection, each region gets
# a buffer at its centre, and so on for each entry, so that every path has
# the same number of buffers. The loads move to the nets of the last level,
# which are returned as taps for the tree builder.
proc build_upper_tree {block net loads fanouts cell name} {
  if {[llength $fanouts] == 0} {
    foreach load $loads {
      $load connect $net
    }
    return [list $net]
  }
  set master [[ord::get_db] findMaster $cell]
  set taps {}
  set index 0
  set fanout [lindex $fanouts 0]
  set size [expr {([llength $loads] + $fanout - 1) / $fanout}]
  foreach region [bisect_sinks [sink_locations $loads] $size] {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    place_at_centroid $buffer $region
    lappend taps {*}[build_upper_tree $block $output [lmap sink $region {lindex $sink 0}] \
      [lrange $fanouts 1 end] $cell ${name}_$index]
    incr index
  }
  return $taps
}

# The nearest net of the tree under root that drives only tree buffers and
# has room for one more load: a trunk net or a net of the upper tree.
proc nearest_upper_net {root iterm} {
  global cts_cluster_size
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [core_tree_nets $root] {
    set loads [lsearch -all -inline -not [$net getITerms] [driver_of $net]]
    if {[llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
      continue
    }
    set upper 1
    foreach load $loads {
      if {![is_tree_buffer [$load getInst]] || [string match *_leaf_* [[$load getInst] getName]]} {
        set upper 0
      }
    }
    set driver [driver_of $net]
    if {!$upper || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Sink clusters hung again after global routing. The tree builder hangs each
# sink cluster's buffer (clkbuf_leaf_*) on an upper net by its own
# clustering, which knows no macros, and the clock tree stage estimates the
# wires straight. On R18 a cluster at (709, 1361) um hung on a buffer at
# (660, 760) um, 600 um south across a ring column, and its registers
# arrived at 2.69 ns on global-route parasitics against 2.44 ns estimated at
# the clock tree stage; the balance then delayed 1,003 leaves to within its
# window of them. Each cluster whose latest register arrives more than the
# window after the earliest register of the roots is tried on another net
# of the same level in reach, one that drives only cluster buffers, fewer
# than the cluster size with the clusters already moved onto it (R24
# counted only the loads before its moves and left three nets with 9 to 11
# loads, over the kit's fanout limit of 8): the one whose estimated arrival at the cluster
# buffer's input, its driver's output arrival plus retap_wire_delay a
# micron, lies nearest the median input arrival of all cluster buffers and
# at least retap_gain before the present one. Nets of the trunk and of the
# lane mux test chains arrive far earlier and are never taken: a first try
# that allowed them hung 16 clusters there and put their registers 0.8 to
# 1.5 ns early. A move stands only where the cluster's latest register
# comes earlier by at least retap_gain once the new wires are routed.
proc retap_late_clusters {root_nets window} {
  global cts_cluster_size cts_buffer_distance retap_wire_delay retap_gain
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$cts_buffer_distance * $dbu}]
  set nets {}
  foreach root $root_nets {
    lappend nets {*}[core_tree_nets $root]
  }
  set sinks {}
  foreach root $root_nets {
    lappend sinks {*}[tree_sinks $root]
  }
  set earliest [lindex [arrival_range $sinks] 0]

  # Upper nets and the arrival at their drivers' outputs
  set upper {}
  set load_count {}
  foreach net $nets {
    set driver [driver_of $net]
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
      continue
    }
    set cluster_level 1
    foreach load $loads {
      if {![string match clkbuf_leaf_* [[$load getInst] getName]]} {
        set cluster_level 0
      }
    }
    if {$cluster_level} {
      lassign [[$driver getInst] getLocation] x y
      lappend upper [list $net $x $y [arrival $driver]]
      dict set load_count [$net getName] [llength $loads]
    }
  }

  # The arrival that a cluster buffer's input typically has
  set inputs {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne "" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      lappend inputs [arrival [[$driver getInst] findITerm A]]
    }
  }
  set inputs [lsort -real $inputs]
  set typical [lindex $inputs [expr {[llength $inputs] / 2}]]

  set moves {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set cluster [$driver getInst]
    set high [lindex [arrival_range [tree_sinks $net]] 2]
    if {$high <= $earliest + $window} {
      continue
    }
    set input [$cluster findITerm A]
    set now [arrival $input]
    set parent [$input getNet]
    lassign [$cluster getLocation] cx cy
    set best ""
    set best_error 1e9
    foreach entry $upper {
      lassign $entry candidate x y time
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$candidate eq $parent || $distance > $reach
          || [dict get $load_count [$candidate getName]] >= $cts_cluster_size} {
        continue
      }
      set estimate [expr {$time + $retap_wire_delay * $distance / $dbu}]
      if {$estimate <= $now - $retap_gain && abs($estimate - $typical) < $best_error} {
        set best $candidate
        set best_error [expr {abs($estimate - $typical)}]
      }
    }
    if {$best ne ""} {
      lappend moves [list $cluster $parent $best $high]
      dict incr load_count [$best getName]
    }
  }
  if {![llength $moves]} {
    return [list 0 0]
  }
  eval $::clock_tree_before_edit
  foreach move $moves {
    lassign $move cluster parent best high
    set input [$cluster findITerm A]
    $input disconnect
    $input connect $best
  }
  refresh_parasitics
  set undo {}
  foreach move $moves {
    lassign $move cluster parent best high
    set after [lindex [arrival_range [tree_sinks [output_net $cluster]]] 2]
    puts [format "retap %s: %s to %s, latest register %.3f to %.3f ns" [$cluster getName] \
      [$parent getName] [$best getName] $high $after]
    if {$after > $high - $retap_gain} {
      lappend undo [list $cluster $parent]
    }
  }
  if {[llength $undo]} {
    eval $::clock_tree_before_edit
    foreach entry $undo {
      lassign $entry cluster parent
      set input [$cluster findITerm A]
      $input disconnect
      $input connect $parent
    }
    refresh_parasitics
  }
  return [list [expr {[llength $moves] - [llength $undo]}] [llength $undo]]
}

# Clock nets below the clock pins that drive more loads than the fanout
# limit. The tree builder left a few of its buffers with 16. Each gets
# copies of its driver beside it, on the same input net, and its loads are
# shared out among them by location, so that no branch gets a level more.
proc split_wide_nets {block limit} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [string match *clk* [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  set copies 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lappend loads $load
      set inst [$load getInst]
      if {![[$inst getMaster] isBlock] && ([is_tree_buffer $inst] || [is_clock_gate $inst]
          || [$inst findITerm S] ne "NULL") && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
    set driver [driver_of $net]
    if {[llength $loads] <= $limit || $driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set groups [bisect_sinks [sink_locations $loads] $limit]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
      [$copy findITerm A] connect $input
      drive_cluster $block $copy X $net "[$net getName]_split_$index" $group
      $copy setOrient R0
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}

# ===========================================================================
# Tree cells
# ===========================================================================
# Cells of every clock tree by kind: trunk buffers, tree buffers, delay
# cells, gates, gate clones, branch buffers, gate leaf buffers and plain
# leaf buffers.
proc report_tree_cells {file title} {
  global balance_cells
  set block [ord::get_db_block]
  set kinds {trunk 0 tree 0 delay 0 gate 0 clone 0 branch 0 "gate leaf" 0 "plain leaf" 0}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [string match *clk* [$bterm getName]]} {
      if {[$bterm getNet] ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[is_clock_gate $inst]} {
        set kind [expr {[string match *_clone_* $name] ? "clone" : "gate"}]
      } elseif {[$inst findITerm S] ne "NULL" && [string match *clk_mux* $name]} {
        set kind mux
      } elseif {[is_tree_buffer $inst]} {
        if {[regexp {^[a-z]+_clk_trunk_[0-9]+$} $name]} {
          set kind trunk
        } elseif {[regexp {^[a-z]+_clk_leaf_[0-9]+$} $name] && [is_gate_output [[$inst findITerm A] getNet]]} {
          set kind "gate leaf"
        } elseif {[regexp {^[a-z]+_clk_leaf_[0-9]+$} $name]} {
          set kind "plain leaf"
        } elseif {[regexp {^[a-z]+_clk_branch_[0-9]+$} $name]} {
          set kind branch
        } elseif {[lsearch -exact $balance_cells $master] >= 0 || [string match delaybuf* $name]} {
          set kind delay
        } else {
          set kind tree
        }
      } else {
        continue
      }
      dict set seen $name 1
      if {$kind ne "mux"} {
        dict incr kinds $kind
      }
      if {[output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  set report [open $file w]
  puts $report "Clock tree cells by kind, $title"
  puts $report ""
  dict for {kind count} $kinds {
    puts $report [format "%-18s %8d" $kind $count]
  }
  close $report
  puts [exec cat $file]
}

# ===========================================================================
# Insertion budget
# ===========================================================================
# Splits the late arrival at a register clock pin into trunk (to the end of
# the core trunk), upper tree (down to the gate or branch buffer, or to the
# leaf driver without one), gate (gate or branch buffer with its wire to the
# leaf buffer, or a gate that drives its registers itself) and leaf (leaf
# driver and its wire).
proc insertion_budget {iterm trunk_end} {
  set total [arrival $iterm]
  set leaf_driver [[driver_of [$iterm getNet]] getInst]
  set leaf_input [arrival [$leaf_driver findITerm [expr {[is_clock_gate $leaf_driver] ? "CLK" : "A"}]]]
  set gate_time 0.0
  set tree_end $leaf_input
  set above ""
  if {![is_clock_gate $leaf_driver]} {
    set above [driver_of [[$leaf_driver findITerm A] getNet]]
  }
  if {$above ne "" && ([is_clock_gate [$above getInst]]
                        || [regexp {_clk_branch_[0-9]+$} [[$above getInst] getName]])} {
    set tree_end [arrival [[$above getInst] findITerm \
      [expr {[is_clock_gate [$above getInst]] ? "CLK" : "A"}]]]
    set gate_time [expr {$leaf_input - $tree_end}]
  }
  set leaf_time [expr {$total - $leaf_input}]
  if {[is_clock_gate $leaf_driver]} {
    set gate_time $leaf_time
    set leaf_time 0.0
  }
  set trunk [arrival [driver_of $trunk_end]]
  return [list $trunk [expr {$tree_end - $trunk}] $gate_time $leaf_time $total]
}

proc report_budget {file trunk_end sinks} {
  set rows [lsort -real -index 0 [lmap sink $sinks {list [arrival [lindex $sink 0]] {*}$sink}]]
  set plain [lsearch -all -inline -index 2 $rows 0]
  set gated [lsearch -all -inline -index 2 $rows 1]
  set report [open $file w]
  puts $report "Core insertion budget at the slow corner, late (ns)"
  puts $report ""
  puts $report [format "%-22s %7s %7s %7s %7s %7s" register trunk upper gate leaf total]
  foreach {name row} [list "earliest plain" [lindex $plain 0] "latest plain" [lindex $plain end] \
                        "earliest gated" [lindex $gated 0] "latest gated" [lindex $gated end]] {
    if {$row eq ""} {
      continue
    }
    puts $report [format "%-22s %7.3f %7.3f %7.3f %7.3f %7.3f" $name {*}[insertion_budget [lindex $row 1] $trunk_end]]
  }
  close $report
  puts [exec cat $file]
}

# ===========================================================================
# Clock report
# ===========================================================================
# Late arrival at the slow corner of every register clock pin, by clock.
# Core and control are also taken together, since they are timed as one.
proc report_clock_groups {file title} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set core [tree_sinks [tree_root_net $block core_clk]]
  set ctrl [tree_sinks [tree_root_net $block ctrl_clk]]
  set groups [list core_clk $core ctrl_clk $ctrl "core and ctrl" [concat $core $ctrl]]
  foreach lane {0 1 2 3} {
    lappend groups lane_clk$lane [tree_sinks [tree_root_net $block lane_clk$lane]]
  }
  set macros {}
  foreach {iterm net_name} $macro_clock_pins {
    lappend macros [list $iterm 0]
  }
  lappend groups "SRAM clock pins" $macros

  set report [open $file w]
  puts $report "Clock arrival at the slow corner, late, $title (ns)"
  puts $report ""
  puts $report [format "%-18s %8s %10s %8s %8s %8s" group sinks earliest mean latest skew]
  foreach {name sinks} $groups {
    lassign [arrival_range $sinks] low mean high
    puts $report [format "%-18s %8d %10.3f %8.3f %8.3f %8.3f" $name [llength $sinks] $low $mean $high \
      [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}
