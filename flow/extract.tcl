# ---------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database for both flow corners
# ---------------------------------------------------------------------------
# Runs in a session of its own, because extraction rewrites the routed wires
# in memory and drops the router's patches: a database routed on after it
# is full of shorts and area misses. The kit's rules give one extraction,
# scaled to each corner as sign-off scales it (corner_rc in settings.tcl),
# as the flow's estimates, the views and the project's reports take it.
#
# BRX_EXTRACT_DB    routed database
# BRX_EXTRACT_SPEF  prefix of the SPEF files, PREFIX.slow.spef and
#                   PREFIX.fast.spef

source [file dirname [info script]]/settings.tcl

read_db $::env(BRX_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# adjust_rc scales the extracted values, not the last scaled ones: with
# each corner's factors taken relative to the last corner's, R24's fast
# files held 0.786 of the nominal capacitance instead of 0.88 (the views,
# scaled once, held 0.88), and the repairs on the routed layout read the
# fast corner's hold about 0.02 ns better than sign-off did.
foreach corner {slow fast} {
  lassign [dict get $corner_rc $corner] res_scale cap_scale
  adjust_rc -res_factor $res_scale -cc_factor $cap_scale -gndc_factor $cap_scale
  write_spef $::env(BRX_EXTRACT_SPEF).$corner.spef.partial
  file rename -force $::env(BRX_EXTRACT_SPEF).$corner.spef.partial $::env(BRX_EXTRACT_SPEF).$corner.spef
}
