# brx_top: implementation side of the sign-off configuration
include = ["signoff/brx_top.limits.toml", "signoff/brx_top.power.toml"]
design = "design.json"
patience = 4

# ctrl_clk is core_clk divided by two outside the block, rising edges aligned.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_top.shift.sdc"]

# Macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Crossings between each lane clock and the core
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_gray", "g_lane[*].u_lane_rx.wr_bin", "g_lane[*].u_lane_rx.rd_gray", "g_lane[*].u_lane_rx.rd_bin", "g_lane[*].u_lane_rx.lane_up", "g_lane[*].u_lane_rx.lane_open"]
reason = "Gray buffer pointers (binary top bits merged by synthesis), the lane side's out-of-reset level and the core's port-open level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].stored"]
reason = "buffer entries are read only once the synchronized write pointer shows them written"

# Reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ctrl_rst_n", "lane_rst*_n"]
reason = "asynchronous reset pins, each into a reset synchronizer of every domain that it resets"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; scan_out is tied low in the RTL"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte offset is ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

# The bench's twelve runs are signoff's maximum, so the first window after a
# core reset is tested by a thirteenth run of the same bench, which the
# coverage and mutants checks run and which must pass there with no mutant.
[[extra_bench]]
top = "brx_tb"
files = ["tb/brx_tb.sv"]
inc = ["tb"]
plusargs = ["+test=first_window"]

# Release 1.1 targets (specification, section 9): power and area recovered
# at 1.0's targets, with no timing margin given away. 1.0's figures:
# power_mw 57.44, cell_area_um2 1,603,210, die_area_um2 5,763,128,
# setup_slack_ns +0.088431, hold_slack_ns +0.054676 (printed +0.055).
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "cell_area_um2"
max = 1475000

[[goal]]
figure = "die_area_um2"
max = 5763127

[[goal]]
figure = "setup_slack_ns"
min = 0.088

[[goal]]
figure = "hold_slack_ns"
min = 0.0546
