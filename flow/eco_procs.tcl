# ---------------------------------------------------------------------------
# eco_procs.tcl : extraction, reports and net signatures for the repairs on
#                 the routed layout
# ---------------------------------------------------------------------------

# The layout is extracted in a session of its own (flow/extract.tcl), since
# extraction drops the router's patches from the wires in memory.
proc extract_layout {database name} {
  global build_dir flow_dir
  exec env BRX_EXTRACT_DB=$database BRX_EXTRACT_SPEF=$build_dir/$name \
    openroad -threads [ord::thread_count] -exit -no_init -no_splash $flow_dir/extract.tcl \
    > $build_dir/logs/$name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.$corner.spef
  }
}

# Sign-off counts an antenna diode as capacitance and not as fanout, but the
# repair counts it as a load: on R16's routed layout 49 nets were over eight
# loads only with their diodes, and the first repair on the routed layout
# buffered them, one of them (net24403, eight loads and three diodes) with a
# chain of four sg13g2_buf_1 on a select net in the correlator, which left
# setup at -2.10 ns after routing. On a routed layout the diodes' signal
# pins are therefore taken off their nets before the parasitics that the
# repair reads, and put back on the same nets after it; the routes that
# follow check antennas again. Returns {iterm net ...} for put_back_diodes.
proc take_off_diodes {block} {
  global antenna_cell
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} {
        lappend diode_pins $iterm $net
        $iterm disconnect
      }
    }
  }
  puts "antenna diode pins off their nets: [expr {[llength $diode_pins] / 2}]"
  return $diode_pins
}

proc put_back_diodes {diode_pins} {
  foreach {iterm net} $diode_pins {
    $iterm connect $net
  }
}

# Scan shift hold in a session of its own (flow/shift_hold.tcl), on a
# database and its SPEF files. It reports to PREFIX.txt, or with a file for
# the edits it repairs, reports to PREFIX_before.txt and PREFIX_after.txt,
# and writes its edits to the file.
proc shift_session {database spef prefix {edits ""}} {
  global build_dir flow_dir
  set variables [list BRX_SHIFT_DB=$database BRX_SHIFT_SPEF=$spef BRX_SHIFT_REPORT=$prefix]
  if {$edits ne ""} {
    lappend variables BRX_SHIFT_EDITS=$edits
  }
  exec env {*}$variables \
    openroad -threads [ord::thread_count] -exit -no_init -no_splash $flow_dir/shift_hold.tcl \
    > $build_dir/logs/[file tail $prefix].log 2>@1
}

# Signal and clock nets with more loads than the limit, as {net loads},
# antenna diodes aside. A load is an input pin of a cell or a port that the
# net drives out; a port that drives the net in is its driver. The timer's
# own fanout count stopped the session with a crash here.
proc fanout_violations {block limit} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend found [list [$net getName] $loads]
    }
  }
  return $found
}

# Pins over the slew, capacitance and fanout limits at either corner, and
# the worst setup (slow, scan_en low) and hold (fast) slack, written to a
# report and returned as a dict.
proc report_eco {block file title} {
  global scan_enable
  global repair_max_fanout
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [llength [set fanout_nets [fanout_violations $block $repair_max_fanout]]]]
  set_case_analysis 0 [get_ports $scan_enable]
  set worst [find_timing_paths -corner slow -sort_by_slack -group_path_count 1]
  dict set figures setup [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  unset_case_analysis [get_ports $scan_enable]
  set worst [find_timing_paths -corner fast -path_delay min -sort_by_slack -group_path_count 1]
  dict set figures hold [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master] && $master ne "sg13g2_antennanp"} {
      incr cells
    }
  }
  dict set figures cells $cells

  set report [open $file w]
  puts $report $title
  puts $report ""
  dict for {name value} $figures {
    puts $report [format "%-12s %s" $name $value]
  }
  close $report
  set report [open $file a]
  foreach entry $fanout_nets {
    puts $report [format "fanout over %d: %s, %d loads" $repair_max_fanout {*}$entry]
  }
  close $report
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts [exec cat $file]
  return $figures
}

# ===========================================================================
# Buffers at the limits
# ===========================================================================
# Pins over a limit at either corner, read from the timer's report into
# FILE, as timer objects.
proc limit_pins {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      # The timer prints names plainly; its search takes the instance's
      # brackets escaped, as the database writes them, and the pin's not.
      set slash [string last / $name]
      set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      lappend pins $inst[string range $name $slash end]
    }
  }
  return [lmap name [lsort -unique $pins] {get_pins $name}]
}

# A buffer for every pin over its limit: a sg13g2_buf_4 next to an SRAM
# input with a slow edge, and for any other pin a sg13g2_buf_8 next to its
# net's driver, which takes every load, so that the driver sees one input.
# The new cells are named NAME_input_N and NAME_drive_N. Returns their count.
proc buffer_limit_pins {block name} {
  global build_dir
  set buffered 0
  set done_nets {}
  foreach pin [limit_pins $build_dir/${name}_limits.txt] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${name}_input_$buffered -net_name ${name}_input_${buffered}_net
    } else {
      if {[lsearch -exact $done_nets [$net getName]] >= 0} {
        continue
      }
      lappend done_nets [$net getName]
      set pins {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend pins [get_pins [$load getName]]
        }
      }
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${name}_drive_$buffered -net_name ${name}_drive_${buffered}_net
    }
    incr buffered
  }
  puts "buffers at the limits: $buffered"
  return $buffered
}

# ===========================================================================
# Net signatures
# ===========================================================================
# A net's pins with their cells' places and masters. A net whose signature
# changes through the repair loses its wires and is routed again.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ===========================================================================
# Placement of the changed cells
# ===========================================================================
# Each cell's place and master.
proc cell_signatures {block} {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $signatures
}

# Only new and resized cells move: the others are locked while the cells
# are made legal.
proc legalize_changed_cells {block signatures} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $signatures $name] &&
        [dict get $signatures $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ===========================================================================
# Edits between sessions
# ===========================================================================
# The cells and pins that a repair added or changed, written by one session
# as lines of a plain list and replayed in another: net NAME, cell NAME
# MASTER X Y ORIENT, pin CELL PIN NET. The database's ECO journal cannot
# carry them, since the repair opens and closes journals of its own.
proc write_edits {block cells_before nets_before file} {
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      error "the repair removed $name, which the edits do not carry"
    }
  }
  set nets [net_signatures $block]
  set edits [open $file w]
  dict for {name pins} $nets {
    if {![dict exists $nets_before $name]} {
      puts $edits [list net $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [$inst getLocation] $master]} {
      puts $edits [list cell $name $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  dict for {name pins} $nets {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      foreach iterm [[$block findNet $name] getITerms] {
        puts $edits [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
      }
    }
  }
  close $edits
}

proc apply_edits {block file} {
  set db [ord::get_db]
  set edits [open $file]
  set counts [dict create net 0 cell 0 pin 0]
  while {[gets $edits line] >= 0} {
    switch [lindex $line 0] {
      net {
        odb::dbNet_create $block [lindex $line 1]
      }
      cell {
        lassign $line kind name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        } elseif {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [$db findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      pin {
        lassign $line kind cell pin net
        set iterm [[$block findInst $cell] findITerm $pin]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [$block findNet $net]
      }
    }
    dict incr counts [lindex $line 0]
  }
  close $edits
  puts "edits applied: [dict get $counts net] nets, [dict get $counts cell] cells,\
    [dict get $counts pin] pins changed"
}

# ===========================================================================
# Route again
# ===========================================================================
# Routes the layout again after an edit; signatures are the nets' pins
# before it. With scope "all", every net loses its wires, global routing
# updates the guides of the nets that changed, and the detailed router
# routes the whole layout again from the guides: routing only the changed
# nets around the wires of the others left about 600 Metal2 shorts that the
# router did not clear in ten iterations, where new and resized cells sat
# under kept wires. With scope "changed", only the nets that changed lose
# their wires, for an edit of a few cells whose route must not move the
# rest: every net routed again comes out a little different, and on R6 the
# second repair's route took nets that had been within their limits over
# them. Returns the count of nets that break the antenna rules.
proc route_edited {block signatures name scope} {
  global build_dir
  if {$scope ne "all" && $scope ne "changed"} {
    error "route_edited: scope $scope is neither all nor changed"
  }
  set changed 0
  dict for {net pins} [net_signatures $block] {
    if {![dict exists $signatures $net] || [dict get $signatures $net] ne $pins} {
      incr changed
      if {$scope eq "changed"} {
        set wire [[$block findNet $net] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "nets changed by the repair: $changed, routed again: $scope"
  if {$scope eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/${name}_congestion.rpt
  set antenna_nets [detailed_route_with_antennas $block $name]
  global_connect
  check_placement
  return $antenna_nets
}

# Cells that drive at least recover_keep_load of wire and pins at the slow
# corner, kept from the power recovery. On R24 the recovery sized a
# sg13g2_nand2_2 on a 196 fF net in the correlator down to sg13g2_nand2_1,
# which cost the path 0.75 ns but left it above the recovery's margin; the
# second route then lengthened the net to 232 fF, and the path ended at
# +0.054 ns, the layout's worst, with slews near 2 ns. 264 of R24's 1,387
# downsized cells drove 100 fF or more (1,312 of the 5,868 um2 recovered),
# and the repair after the recovery put 303 buffers on slew misses.
# Returns the instances set dont_touch here, for release_kept_drivers; an
# instance that was dont_touch already is left out.
proc keep_loaded_drivers {block limit_ff} {
  set scene [sta::find_scene slow]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    if {[$sta_net capacitance $scene max] * 1e15 >= $limit_ff} {
      $driver setDoNotTouch 1
      lappend kept $driver
    }
  }
  puts "cells kept from the power recovery, driving $limit_ff fF or more: [llength $kept]"
  return $kept
}

proc release_kept_drivers {kept} {
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}
