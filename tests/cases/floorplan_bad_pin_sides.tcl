# expect: settings.pins
# The stream moved to the south edge
set pin_sides {
  north {s_axil_* ctrl_irq ctrl_clk core_clk core_rst_n ctrl_rst_n lane_rst*_n}
  west  {lane_clk* lane0_* lane1_* lane2_* lane3_*}
  south {m_axis_* scan_in* scan_out* scan_en test_mode}
}
