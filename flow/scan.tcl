# ---------------------------------------------------------------------------
# scan.tcl : scan flops and scan enable, ahead of the power grid
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/chains.tcl
load_stage $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# ===========================================================================
# Flop swap
# ===========================================================================
# swapMaster refuses masters with more pins, so each flop is rebuilt as its
# scan twin under the same name, which keeps the register names.
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {![dict exists $scan_swap $name]} {
    error "register [$inst getName] is a $name, which has no scan twin in the plan"
  }
  set twin [$db findMaster [dict get $scan_swap $name]]
  set register [$inst getName]
  set scan [odb::dbInst_create $block $twin "${register}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $register
  [$scan findITerm SCE] connect $enable_net
  dict incr swapped "$name -> [$twin getName]"
}

# ===========================================================================
# Domains
# ===========================================================================
# The chains are stitched after global placement; their plan is held to the
# domains found here so that a missing chain stops the flow early.
set domains [flop_domains $block]
set first_stages [synchronizer_first_stages $block $build_dir/synchronizers.txt]
set plan [dict create]
foreach {chain clock} $scan_chains {
  dict incr plan $clock
}

set report [open $build_dir/scan.txt w]
dict for {swap count} $swapped {
  puts $report [format "%-40s %6d" $swap $count]
}
puts $report [format "%-12s %9s %7s" domain registers chains]
dict for {clock insts} $domains {
  if {![dict exists $plan $clock]} {
    error "registers of clock $clock have no chain in the plan"
  }
  puts $report [format "%-12s %9d %7d" $clock [llength $insts] [dict get $plan $clock]]
}
puts $report "synchronizer first stages: [llength $first_stages]"
close $report
puts [exec cat $build_dir/scan.txt]

save_stage 2_2_scan
