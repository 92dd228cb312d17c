# ---------------------------------------------------------------------------
# check_views.tcl : hand-off views read against layout and sign-off
# ---------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database    [setting BRX_CHECK_DB build/flow/6_final.odb]
set views_dir   [setting BRX_VIEWS build/views]
set signoff_dir [setting BRX_SIGNOFF build/signoff/brx_top]

# View suffix, sign-off corner, nominal supply (V) and temperature (C)
set corners {
  slow slow_1p08V_125C 1.08 125
  typ  typ_1p20V_25C   1.20 25
  fast fast_1p32V_m40C 1.32 -40
}

# The timing model leaves out the 5% OCV derate and the input driver that
# sign-off applies, so its port slack lies above sign-off's. On R4 that came
# to 0.14 ns for setup and 0.29 ns for hold at the slow corner, where hold
# takes the derate on both the data and the clock.
set setup_window 0.25
set hold_window  0.35

set failures 0
proc result {name passed message} {
  global failures
  if {$passed} {
    puts "VIEWS $name PASS: $message"
  } else {
    puts "VIEWS $name FAIL: $message"
    incr failures
  }
}

proc read_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ===========================================================================
# Layout
# ===========================================================================
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]

proc side_of {x1 y1 x2 y2} {
  global die_width die_height
  if {$x1 == 0} { return west }
  if {$x2 == $die_width} { return east }
  if {$y1 == 0} { return south }
  if {$y2 == $die_height} { return north }
  return inside
}

# Signal pins: direction, layer and rectangle in database units
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set layout_pins [$bterm getName] [list [string toupper [$bterm getIoType]] [lsort $shapes]]
}

# TopMetal1 straps of each supply net, as x ranges
set layout_straps [dict create]
foreach net_name {VDD VSS} {
  set ranges {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend ranges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict set layout_straps $net_name [lsort -unique $ranges]
}

# ===========================================================================
# LEF
# ===========================================================================
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

set lef_size {}
set lef_pins [dict create]
set lef_straps [dict create VDD {} VSS {}]
set lef_obstructions {}
set section ""
foreach line [split [read_file $views_dir/brx_top.lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set lef_size [list [to_dbu [lindex $words 1]] [to_dbu [lindex $words 3]]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      set direction ""
      set shapes {}
    }
    DIRECTION {
      set direction [lindex $words 1]
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obs"} {
        lappend lef_obstructions $layer
      }
    }
    RECT {
      lassign [lmap value [lrange $words 1 4] {to_dbu $value}] x1 y1 x2 y2
      if {$section eq "pin"} {
        if {$pin in {VDD VSS}} {
          dict lappend lef_straps $pin [list $x1 $x2]
        } else {
          lappend shapes [list $layer $x1 $y1 $x2 $y2]
        }
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        if {$pin ni {VDD VSS}} {
          dict set lef_pins $pin [list $direction [lsort $shapes]]
        }
        set section ""
      } elseif {$section eq "obs"} {
        set section ""
      }
    }
  }
}
dict for {net_name ranges} $lef_straps {
  dict set lef_straps $net_name [lsort -unique $ranges]
}

# ===========================================================================
# Liberty
# ===========================================================================
# For each view: operating point, the pins of the cell, and the worst
# constraint of each kind from each input to its clock.
proc read_liberty_view {path} {
  set view [dict create pins {} arcs {}]
  set pin ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> value]} {
      dict set view voltage $value
    } elseif {[regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> value]} {
      dict set view temperature $value
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict lappend view pins $pin
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set view timed $pin 1
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set view timed $pin 1
    } elseif {[regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
      # The earliest clock tree path, and the worst of the rest
      set key [list $pin $type]
      if {![dict exists $view arcs $key]} {
        dict set view arcs $key $value
      } elseif {$type eq "min_clock_tree_path"} {
        dict set view arcs $key [expr {min($value, [dict get $view arcs $key])}]
      } else {
        dict set view arcs $key [expr {max($value, [dict get $view arcs $key])}]
      }
    }
  }
  return $view
}

set liberty [dict create]
foreach {suffix corner voltage temperature} $corners {
  dict set liberty $suffix [read_liberty_view $views_dir/brx_top.$suffix.lib]
}

# ===========================================================================
# Sign-off timing
# ===========================================================================
# Periods, uncertainties, port delays and the worst slack of each port in
# the functional mode, from the facts file of each corner.
proc read_signoff_corner {path} {
  set facts [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      clock {
        dict set facts period [lindex $fields 1] [lindex $fields 2]
      }
      sdc {
        set command [lindex $fields 1]
        if {$command eq "set_clock_uncertainty"} {
          dict set facts uncertainty [lindex $fields 4] [lindex $fields 2] [lindex $fields 3]
        } elseif {$command eq "set_input_delay"} {
          set port  [string range [lindex $fields end] 6 end]
          set clock [string range [lindex $fields 4] 7 end]
          set bound [lindex $fields 5]
          set referenced [expr {[lsearch $fields -reference_pin] >= 0}]
          dict set facts input $port $bound [list $clock [lindex $fields 2] $referenced]
        }
      }
      slack {
        lassign $fields - bound type - slack endpoint startpoint
        if {$type in {setup hold} && ![string match */* $startpoint]} {
          set key [list $startpoint $type]
        } elseif {$type in {{output setup} {output hold}}} {
          set key [list $endpoint [lindex $type 1]]
        } else {
          continue
        }
        if {![dict exists $facts slack $key] || $slack < [dict get $facts slack $key]} {
          dict set facts slack $key $slack
        }
      }
    }
  }
  close $file
  return $facts
}

set signoff [dict create]
foreach {suffix corner voltage temperature} $corners {
  set path $signoff_dir/timing/func/$corner/sta.tsv
  if {![file exists $path]} {
    error "$path is missing"
  }
  dict set signoff $suffix [read_signoff_corner $path]
}

# ===========================================================================
# Bad-input cases
# ===========================================================================
# A case edits what was read, before anything is compared.
if {[info exists ::env(BRX_VIEWS_EDIT)] && $::env(BRX_VIEWS_EDIT) ne ""} {
  source $::env(BRX_VIEWS_EDIT)
}

# ===========================================================================
# LEF against the layout
# ===========================================================================
result lef.size [expr {$lef_size eq [list $die_width $die_height]}] \
  [format "%.2f by %.2f um against the die's %.2f by %.2f um" \
     [expr {[lindex $lef_size 0] / double($dbu)}] [expr {[lindex $lef_size 1] / double($dbu)}] \
     [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

set missing {}
foreach pin [dict keys $layout_pins] {
  if {![dict exists $lef_pins $pin]} {
    lappend missing $pin
  }
}
set extra {}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $layout_pins $pin]} {
    lappend extra $pin
  }
}
result lef.pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $lef_pins] signal pins against [dict size $layout_pins] in the layout; missing: [lrange $missing 0 4]; extra: [lrange $extra 0 4]"

set differing {}
set sides [dict create]
dict for {pin entry} $layout_pins {
  if {![dict exists $lef_pins $pin]} {
    continue
  }
  lassign $entry direction shapes
  lassign [dict get $lef_pins $pin] lef_direction lef_shapes
  set side [side_of {*}[lrange [lindex $shapes 0] 1 4]]
  set lef_side [side_of {*}[lrange [lindex $lef_shapes 0] 1 4]]
  dict lappend sides "$lef_side edge, [lindex $lef_shapes 0 0]" $pin
  if {$direction ne $lef_direction || $shapes ne $lef_shapes || $side ne $lef_side} {
    lappend differing "$pin ($lef_direction $lef_side [lindex $lef_shapes 0 0], layout $direction $side [lindex $shapes 0 0])"
  }
}
result lef.pin_shapes [expr {[llength $differing] == 0}] \
  "[llength $differing] pins differ from the layout in direction, side, layer or rectangle: [lrange $differing 0 3]"
dict for {place pins} $sides {
  puts "VIEWS lef.side $place: [llength $pins] pins"
}

foreach net_name {VDD VSS} {
  set lef_ranges    [dict get $lef_straps $net_name]
  set layout_ranges [dict get $layout_straps $net_name]
  result lef.$net_name [expr {[llength $layout_ranges] > 0 && $lef_ranges eq $layout_ranges}] \
    "[llength $lef_ranges] TopMetal1 straps in the LEF against [llength $layout_ranges] in the layout"
}

set pins_on_top [dict keys [dict filter $lef_pins script {pin entry} {string match *TopMetal2* $entry}]]
result lef.top_metal2 [expr {"TopMetal2" ni $lef_obstructions && [llength $pins_on_top] == 0}] \
  "obstructions on [join $lef_obstructions {, }]; TopMetal2 holds [llength $pins_on_top] pins"

# ===========================================================================
# Liberty against sign-off
# ===========================================================================
foreach {suffix corner voltage temperature} $corners {
  set view  [dict get $liberty $suffix]
  set facts [dict get $signoff $suffix]

  result liberty.$suffix.corner \
    [expr {[dict exists $view voltage] && abs([dict get $view voltage] - $voltage) < 1e-6
           && [dict exists $view temperature] && abs([dict get $view temperature] - $temperature) < 1e-6}] \
    "nominal [dict get $view voltage] V, [dict get $view temperature] C against $corner"

  set absent {}
  dict for {pin entry} $layout_pins {
    if {$pin ni [dict get $view pins]} {
      lappend absent $pin
    }
  }
  result liberty.$suffix.pins [expr {[llength $absent] == 0}] \
    "[llength $absent] layout pins have no Liberty pin: [lrange $absent 0 4]"

  # Every port that sign-off times against a clock has an arc.
  set untimed {}
  set timed_ports 0
  dict for {key slack} [dict get $facts slack] {
    lassign $key port type
    if {$type ne "setup"} {
      continue
    }
    incr timed_ports
    if {![dict exists $view timed $port]} {
      lappend untimed $port
    }
  }
  result liberty.$suffix.arcs [expr {$timed_ports > 0 && [llength $untimed] == 0}] \
    "[llength $untimed] of $timed_ports ports with a sign-off slack have no arc: [lrange $untimed 0 4]"

  # Ports timed at the pin: the slack that the model gives against
  # sign-off's. The model's own corner must come nearest for setup.
  set compared 0
  set worst_setup ""
  set worst_hold ""
  set outside {}
  dict for {port bounds} [dict get $facts input] {
    if {![dict exists $bounds -max] || ![dict exists $bounds -min]} {
      continue
    }
    lassign [dict get $bounds -max] clock late referenced
    lassign [dict get $bounds -min] clock early
    if {$referenced || ![dict exists $facts slack [list $port setup]]} {
      continue
    }
    set period [dict get $facts period $clock]
    set setup_uncertainty [dict get $facts uncertainty $clock -setup]
    set hold_uncertainty  [dict get $facts uncertainty $clock -hold]
    set setup_slack [dict get $facts slack [list $port setup]]
    set hold_slack  [dict get $facts slack [list $port hold]]

    set nearest ""
    foreach {other - - -} $corners {
      set key [list $port setup_rising]
      if {![dict exists $liberty $other arcs $key]} {
        continue
      }
      set model [expr {$period - $setup_uncertainty - $late - [dict get $liberty $other arcs $key]}]
      set distance [expr {abs($model - $setup_slack)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set setup_key [list $port setup_rising]
    set hold_key  [list $port hold_rising]
    if {![dict exists $view arcs $setup_key] || ![dict exists $view arcs $hold_key]} {
      lappend outside "$port (no setup or hold arc)"
      continue
    }
    set setup_gap [expr {$period - $setup_uncertainty - $late - [dict get $view arcs $setup_key] - $setup_slack}]
    set hold_gap  [expr {$early - [dict get $view arcs $hold_key] - $hold_uncertainty - $hold_slack}]
    incr compared
    if {$worst_setup eq "" || abs($setup_gap) > abs($worst_setup)} {
      set worst_setup $setup_gap
    }
    if {$worst_hold eq "" || abs($hold_gap) > abs($worst_hold)} {
      set worst_hold $hold_gap
    }
    if {$nearest ne $suffix || $setup_gap < 0 || $setup_gap > $setup_window
        || $hold_gap < 0 || $hold_gap > $hold_window} {
      lappend outside [format "%s (setup %+.3f ns, nearest %s; hold %+.3f ns)" $port $setup_gap $nearest $hold_gap]
    }
  }
  result liberty.$suffix.ports [expr {$compared > 0 && [llength $outside] == 0}] \
    [format "%d ports timed at the pin; model less sign-off slack at most %+.3f ns setup, %+.3f ns hold; %d outside 0 to %.2f and 0 to %.2f ns or nearer another corner: %s" \
       $compared $worst_setup $worst_hold [llength $outside] $setup_window $hold_window [lrange $outside 0 2]]

  foreach clock {core_clk ctrl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set low  [dict get $view arcs [list $clock min_clock_tree_path]]
    set high [dict get $view arcs [list $clock max_clock_tree_path]]
    puts [format "VIEWS liberty.%s.insertion %s %.3f to %.3f ns" $suffix $clock $low $high]
  }
}

# ===========================================================================
# Files against what sign-off read
# ===========================================================================
set report_text [read_file $signoff_dir/report.json]
proc signed_hash {path} {
  if {[regexp "\"[string map {. \\.} $path]\": \"(\[0-9a-f\]+)\"" $::report_text -> hash]} {
    return $hash
  }
  return "(not in the sign-off report)"
}
proc file_hash {path} {
  lindex [exec sha256sum $path] 0
}
foreach {view signed} {
  brx_top.gds       build/flow/6_final.gds
  brx_top.func.sdc  constraints/brx_top.func.sdc
  brx_top.shift.sdc constraints/brx_top.shift.sdc
} {
  set hash [file_hash $views_dir/$view]
  result file.$view [expr {$hash eq [signed_hash $signed]}] \
    "[string range $hash 0 11] against sign-off's $signed [string range [signed_hash $signed] 0 11]"
}

set func_lines [split [read_file $views_dir/brx_top.func.sdc] "\n"]
set kept [lsearch -all -inline -not -regexp $func_lines {^set_driving_cell}]
set view_lines [split [read_file $views_dir/brx_top.views.sdc] "\n"]
result file.brx_top.views.sdc [expr {$kept eq $view_lines}] \
  "the functional SDC less its [expr {[llength $func_lines] - [llength $kept]}] set_driving_cell lines"

set instances 0
set netlist [open $views_dir/brx_top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s} $line]} {
    incr instances
  }
}
close $netlist
# The netlist leaves out the fill cells, which carry only the rails.
set layout_instances 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr layout_instances
  }
}
result file.brx_top.v [expr {$instances == $layout_instances}] \
  "$instances instances against $layout_instances in the layout without fill"

# ===========================================================================
# Summary
# ===========================================================================
if {$failures > 0} {
  puts "FAIL check_views"
  exit 1
}
puts "PASS check_views"
