# ---------------------------------------------------------------------------
# chains.tcl : clock domains, synchronizer stages and chain stitching
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock domains
# ===========================================================================
# The clock pin of the domain that clocks a register pin. The trace passes
# buffers, inverters and clock gates (CLK), and at a clock mux takes the input
# that is not the scan clock, since the mux selects the scan clock only in
# shift mode.
proc clock_root {iterm} {
  global scan_clock
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [clock_root [$inst findITerm CLK]]
  }
  set roots {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getSigType] ne "POWER" && [$input getSigType] ne "GROUND"} {
      set name [[$input getMTerm] getName]
      if {$name eq "S" || $name eq "S0" || $name eq "S1"} {
        continue
      }
      set root [clock_root $input]
      if {$root ne "" && [lsearch $roots $root] < 0} {
        lappend roots $root
      }
    }
  }
  if {[llength $roots] > 1} {
    set roots [lsearch -all -inline -not $roots $scan_clock]
  }
  if {[llength $roots] != 1} {
    error "clock pin of [$inst getName] ([$master getName]) traces to '$roots'"
  }
  return [lindex $roots 0]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

# Scan flops grouped by the clock pin of their domain
proc flop_domains {block} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        error "register [$inst getName] has no clock"
      }
      dict lappend domains $root $inst
    }
  }
  return $domains
}

# ===========================================================================
# Synchronizers
# ===========================================================================
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# First-stage registers of every brx_sync and brx_reset_sync instance. A
# first stage takes its D from outside its own synchronizer.
proc synchronizer_first_stages {block list_file} {
  set prefixes {}
  set file [open $list_file]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      lappend prefixes "[lindex $line 0]."
    }
  }
  close $file

  set first {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [plain_name [$inst getName]]
    set prefix ""
    foreach candidate $prefixes {
      if {[string first $candidate $name] == 0 && [string length $candidate] > [string length $prefix]} {
        set prefix $candidate
      }
    }
    if {$prefix eq ""} {
      continue
    }
    set from_inside 0
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_scan_flop $driver]
            && [string first $prefix [plain_name [$driver getName]]] == 0} {
          set from_inside 1
        }
      }
    }
    if {!$from_inside} {
      lappend first [$inst getName]
    }
  }
  return $first
}

# ===========================================================================
# Ordering
# ===========================================================================
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two-lane snake: out along one half of the group and back along the other,
# so that a chain starts and ends on the same side as its pins.
proc snake_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [concat $inst [centre $inst]]
  }
  set by_x [lsort -integer -index 1 $points]
  set by_y [lsort -integer -index 2 $points]
  set width  [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set half [expr {[llength $points] / 2}]
  if {$height >= $width} {
    set out  [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  } else {
    set out  [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  }
  return [lmap point [concat $out $back] {lindex $point 0}]
}

# Split a domain's registers into vertical strips of equal count.
proc split_by_x {insts count} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {concat $inst [centre $inst]}]]
  set groups {}
  set total [llength $sorted]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last  [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lmap point [lrange $sorted $first $last] {lindex $point 0}]
  }
  return $groups
}

# ===========================================================================
# Stitching
# ===========================================================================
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from the tie cell that the RTL drives it with.
proc free_output {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Connect the chains and write their order. Returns the chain list
# {index domain {registers}}.
proc stitch_chains {block sync_list report_file} {
  global scan_chains scan_in_port scan_out_port

  set domains [flop_domains $block]
  set first_stages [synchronizer_first_stages $block $sync_list]

  # Plan: how many chains each domain gets
  set plan [dict create]
  foreach {chain clock} $scan_chains {
    dict lappend plan $clock $chain
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      error "registers of clock $clock have no chain in the plan"
    }
  }

  set chains {}
  dict for {clock indices} $plan {
    if {![dict exists $domains $clock]} {
      error "chain plan names $clock, which clocks no register"
    }
    set groups [split_by_x [dict get $domains $clock] [llength $indices]]
    foreach chain $indices group $groups {
      set order [snake_order $group]

      # A chain never ends on a synchronizer's first stage.
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[lsearch -exact $first_stages [[lindex $order $last] getName]] < 0} {
          break
        }
      }
      if {$last < 0} {
        error "chain $chain holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      lappend chains [list $chain $clock $order]
    }
  }

  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain clock order
    set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
    set scan_out [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no ${scan_in_port}\[$chain\] or ${scan_out_port}\[$chain\] port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $order {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set previous [net_of $block [$inst findITerm Q] "scan_chain${chain}_$position"]
      incr position
    }
    free_output $block $scan_out
    $scan_out connect $previous
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-10s %9s  %s" chain domain registers last]
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain clock order
    puts $report [format "%-6d %-10s %9d  %s" $chain $clock [llength $order] [plain_name [[lindex $order end] getName]]]
  }
  close $report
  return $chains
}

# ===========================================================================
# Order by clock leaf
# ===========================================================================
# The registers on one leaf net see the same clock arrival, and registers on
# different leaves up to the tree's skew apart, so that a shift path from a
# register clocked early into one clocked late needs a hold delay cell. The
# chains are stitched by location before the clock tree exists, and on R17
# 494 of the 1,044 hold cells sat on shift paths within the core clock. Once
# the trees are built, each chain keeps its registers and both its ends, and
# the registers of each leaf are brought together, the leaves in the order
# in which the chain first reaches them, so that the chain changes leaf only
# between groups.

# The scan register that feeds a pin through buffers and delay cells, or ""
# for a scan-in port. The buffers passed are added to the list named by
# passed.
proc scan_source {iterm passed} {
  upvar $passed seen
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan data pin of [[$iterm getInst] getName] is unconnected"
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] at the scan data of [[$iterm getInst] getName] has no driver"
    }
    if {[is_scan_flop $driver]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$driver getMaster] getName]]} {
      error "scan data of [[$iterm getInst] getName] comes from [$driver getName]"
    }
    lappend seen $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Each chain as its registers from scan-in to scan-out.
proc trace_chains {block passed} {
  upvar $passed seen
  set heads {}
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [scan_source [$inst findITerm SCD] seen]
    if {$source eq ""} {
      lappend heads $inst
    } elseif {[dict exists $next $source]} {
      error "[$source getName] feeds two scan data pins"
    } else {
      dict set next $source $inst
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc order_chains_by_leaf {block report_file} {
  global scan_chains
  set passed {}
  set chains [trace_chains $block passed]
  if {[llength $chains] != [llength $scan_chains] / 2} {
    error "order_chains_by_leaf: [llength $chains] chains traced, [expr {[llength $scan_chains] / 2}] planned"
  }
  set report [open $report_file w]
  puts $report [format "%-6s %9s %7s %16s %15s  %s" "" registers leaves "changes before" "changes after" "last register"]
  set total_before 0
  set total_after 0
  foreach chain $chains {
    set head_net [[[lindex $chain 0] findITerm SCD] getNet]
    set last [lindex $chain end]
    set rank [dict create]
    set keyed {}
    foreach inst [lrange $chain 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $rank $leaf]} {
        dict set rank $leaf [dict size $rank]
      }
      lappend keyed [list $inst [dict get $rank $leaf]]
    }
    set order [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
    lappend order $last
    set previous $head_net
    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set before [leaf_changes $chain]
    set after [leaf_changes $order]
    incr total_before $before
    incr total_after $after
    puts $report [format "%-6s %9d %7d %16d %15d  %s" chain [llength $order] \
      [expr {[dict size $rank] + 1}] $before $after [plain_name [$last getName]]]
  }
  puts $report [format "%-6s %9s %7s %16d %15d" all "" "" $total_before $total_after]
  # Buffers that fed only scan data pins now drive nothing, and go.
  set removed 0
  set buffers [lsort -unique $passed]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  puts $report "buffers left without loads and removed: $removed"
  close $report
}
