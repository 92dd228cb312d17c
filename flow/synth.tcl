# ---------------------------------------------------------------------------
# synth.tcl : ORFS synthesis with the project's own ABC script
# ---------------------------------------------------------------------------
# ORFS's synthesis script (SCRIPTS_DIR/synth.tcl) maps with one of its two
# ABC scripts. Its area script maps for delay, then inserts buffers and
# sizes cells up for the clock period, where the flow takes the buffers out
# again (REMOVE_ABC_BUFFERS) and repairs timing itself with the layout's
# parasitics. The project's script (flow/abc_area.script, named by
# BRX_ABC_SCRIPT in config.mk) maps the same way and leaves out the
# buffering and the upsizing. Yosys passes an unknown
# Tcl command on as its own command, so a procedure named abc takes ORFS's
# call and runs Yosys's abc with the project's script in place of ORFS's.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "synth.tcl: abc was called without -script"
  }
  lset args [expr {$index + 1}] $::env(BRX_ABC_SCRIPT)
  puts "abc runs $::env(BRX_ABC_SCRIPT)"
  yosys abc {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
