# ---------------------------------------------------------------------------
# settings.tcl : floorplan, scan and layer plan of brx_top
# ---------------------------------------------------------------------------

# ===========================================================================
# Outline
# ===========================================================================
set utilization_target  0.53
set aspect_target       1.40
# A multiple of both the site width and the row height
set core_margin         30.24
set manufacturing_grid  0.005

# Logic area with scan twins grows by this share through port buffers,
# repair, the clock tree and hold repair. Release 1.0 grew by 26% (R5: 24.8%
# from scan to global route). With the leaf structure, the sized tree and
# shared ties, run R14 grew by 15.7% from scan to the final layout
# (1,272,983 to 1,472,529 um2). Gate loads of 20 fF instead of 45 fF added
# 27,340 um2 at the tree stage of run R15 (1,485 gate clones for 766, and 112
# more tree buffers), 2.1 points more. Run R17 grew by 17.8% (1,273,001 to
# 1,499,580 um2). Trees by location for the scan enable and the core reset
# took 6,588 um2 off at placement, and on one trial placement the chains
# ordered by clock leaf changed leaf 3,957 times instead of 11,598 along
# the chains; with power recovery on the routed layout (about 7,000 um2)
# the growth is taken as 16.5%.
set repair_growth       0.165

# Tied pins share a tie within this distance (um) on either side of their
# group, up to the fanout limit. Within 40 um, R18's 2,114 pins tied high
# (reset pins of flops without reset, spread through their banks) took 518
# ties where the fanout limit allows 265, and its 1,612 pins tied low 270
# ties for 202; within 80 um, R21 took 340 and 258.
set tie_group_span      120.0

# ===========================================================================
# Corner parasitics
# ===========================================================================
# The kit's extraction rules and the platform's layer values are nominal.
# Sign-off extracts once and scales the capacitance only, by 1.12 at the
# slow corner and 0.88 at the fast one, with the resistance as extracted
# (the units of its SPEF files, *C_UNIT 1.12 PF and 0.88 PF, *R_UNIT 1 OHM).
# The flow, its extraction, the views and the project's reports scale alike.
# Run R14 scaled both by 1.11 and 0.89: on its layout and constraints, that
# extraction read the worst hold slack at the fast corner as +0.059 ns and
# the worst setup slack at the slow corner as +0.112 ns, where sign-off's
# own parasitics read +0.041 and +0.077 ns, so that the repair on the
# routed layout stopped short of sign-off's figures.
# Corner: resistance factor, capacitance factor.
set corner_rc {
  slow {1.00 1.12}
  typ  {1.00 1.00}
  fast {1.00 0.88}
}

# ===========================================================================
# Regions (um)
# ===========================================================================
set west_band           250.0
set east_band           250.0
set north_band          165.0
set back_gap            40.0
set pin_halo            40.0
set side_halo           10.0
set min_spine           300.0
set queue_channel       40.0

# ===========================================================================
# Macros
# ===========================================================================
set ring_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set queue_master        RM_IHPSG13_2P_256x32_c2_bm_bist
set ring_index_pattern  {g_ring\\?\[([0-9]+)\\?\]}

# Ring placement: channel index, column, row from the north, orientation.
# R0 puts the pin edge south, MX north.
set ring_plan {
  0  west  0  R0
  1  east  0  R0
  2  west  1  MX
  3  east  1  MX
  4  west  2  R0
  5  east  2  R0
  6  west  3  MX
  7  east  3  MX
}
set queue_orient        MX

# ===========================================================================
# Pins
# ===========================================================================
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set pin_pitch            2.40

set pin_sides {
  north {s_axil_* ctrl_irq ctrl_clk core_clk core_rst_n ctrl_rst_n lane_rst*_n}
  west  {lane_clk* lane0_* lane1_* lane2_* lane3_*}
  east  {m_axis_*}
  south {scan_in* scan_out* scan_en test_mode}
}
set lane_count           4

# ===========================================================================
# Scan
# ===========================================================================
set scan_clock           core_clk
set scan_enable          scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Chain index and the clock pin of the domain that it serves.
set scan_chains {
  0  lane_clk0
  1  lane_clk1
  2  lane_clk2
  3  lane_clk3
  4  ctrl_clk
  5  core_clk
  6  core_clk
  7  core_clk
  8  core_clk
  9  core_clk
  10 core_clk
  11 core_clk
  12 core_clk
  13 core_clk
  14 core_clk
  15 core_clk
}

# ===========================================================================
# Layers
# ===========================================================================
set signal_layer_min     Metal2
set signal_layer_max     Metal5
set track_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x        0.48
set track_pitch_y        0.42
set supply_layers        {Metal1 Metal4 Metal5 TopMetal1}
