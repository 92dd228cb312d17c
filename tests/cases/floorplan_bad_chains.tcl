# expect: settings.chains
# Lanes 2 and 3 sharing one chain, which would cross two clock domains
set scan_chains {
  0  lane_clk0
  1  lane_clk1
  2  lane_clk2
  3  ctrl_clk
  4  core_clk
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
}
