# ---------------------------------------------------------------------------
# scan_cut_chain.tcl : cut chain 7 halfway along, for the scan self-test
# ---------------------------------------------------------------------------
# expect: SCAN chain 7 FAIL
# The chain is followed from scan_in[7] through buffers and hold delay cells,
# and the scan input of its 500th register is disconnected, so the rest of the
# chain shifts an unknown value.

set block [ord::get_db_block]
set chain 7
set cut_at 500

proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $iterm
    }
    if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set position 1} {$position <= $cut_at} {incr position} {
  set scd [next_scan_input $net]
  if {$scd eq ""} {
    error "chain $chain ends after [expr {$position - 1}] registers"
  }
  set net [[[$scd getInst] findITerm Q] getNet]
}
puts "cutting chain $chain at [[$scd getInst] getName]/SCD"
$scd disconnect
