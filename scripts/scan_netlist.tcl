# ---------------------------------------------------------------------------
# scan_netlist.tcl : Verilog netlist of a stitched database for simulation
# ---------------------------------------------------------------------------

read_db $::env(BRX_SCAN_DB)

# Bad-input cases edit the database before it is written.
if {[info exists ::env(BRX_SCAN_EDIT)] && $::env(BRX_SCAN_EDIT) ne ""} {
  source $::env(BRX_SCAN_EDIT)
}

write_verilog $::env(BRX_SCAN_NETLIST)
