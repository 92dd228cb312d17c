# ---------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database for both flow corners
# ---------------------------------------------------------------------------
# Runs in a session of its own, because extraction rewrites the routed wires
# in memory and drops the router's patches: a database routed on after it
# is full of shorts and area misses. The kit's rules give one extraction,
# taken 11% high for the slow corner and 11% low for the fast one, as the
# flow's estimates, the views and the project's clock report take it.
#
# BRX_EXTRACT_DB    routed database
# BRX_EXTRACT_SPEF  prefix of the SPEF files, PREFIX.slow.spef and
#                   PREFIX.fast.spef

read_db $::env(BRX_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set applied 1.0
foreach {corner scale} {slow 1.11 fast 0.89} {
  set factor [expr {$scale / $applied}]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $::env(BRX_EXTRACT_SPEF).$corner.spef.partial
  file rename -force $::env(BRX_EXTRACT_SPEF).$corner.spef.partial $::env(BRX_EXTRACT_SPEF).$corner.spef
}
