# ---------------------------------------------------------------------------
# pdn_route_estimate.tcl : global route of a placed grid trial
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/backend.tcl

set database $build_dir/3_1_global_place.odb
if {[info exists ::env(BRX_ROUTE_DB)]} {
  set database $::env(BRX_ROUTE_DB)
}
load_stage $database

# ===========================================================================
# Global route
# ===========================================================================
# Same layers and reserve as the route stage. Congestion is reported, not
# repaired, so the overflow of one grid can be set against another's.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build_dir/pdn_route_congestion.rpt -verbose
