# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and chain stitching
# ---------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $flow_dir/chains.tcl
load_stage $build_dir/2_3_pdn.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ===========================================================================
# Global placement
# ===========================================================================
# Cells take about 35% of the room that the macros and keep-outs leave, so a
# target density a little over that spreads them through the channels
# without packing the spine.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# ===========================================================================
# Scan chains
# ===========================================================================
stitch_chains $block $build_dir/synchronizers.txt $build_dir/chains.txt
puts [exec cat $build_dir/chains.txt]

# Buffers from timing-driven placement join the supplies here.
global_connect

save_stage 3_1_global_place
