# ---------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for brx_top
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================
export DESIGN_NAME        = brx_top
export PLATFORM           = ihp-sg13g2

# The top Makefile passes the source list (package first) and the SDC.
export VERILOG_FILES      = $(BRX_RTL_FILES)
export SDC_FILE           = $(BRX_FUNC_SDC)

# ===========================================================================
# Memories
# ===========================================================================
SRAM_DIR                  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RING_MACRO                = RM_IHPSG13_1P_512x64_c2_bm_bist
QUEUE_MACRO               = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS    = $(SRAM_DIR)/lef/$(RING_MACRO).lef \
                            $(SRAM_DIR)/lef/$(QUEUE_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(RING_MACRO)_slow_1p08V_125C.lib \
                            $(SRAM_DIR)/lib/$(QUEUE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(RING_MACRO)_fast_1p32V_m55C.lib \
                            $(SRAM_DIR)/lib/$(QUEUE_MACRO)_fast_1p32V_m55C.lib

# ===========================================================================
# Corners
# ===========================================================================
# ABC maps against the slow corner, where the 8.695 ns budget binds.
export CORNERS            = slow fast
export LIB_FILES          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(ADDITIONAL_SLOW_LIBS)

# ===========================================================================
# Synthesis
# ===========================================================================
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
# ABC maps with the project's script (flow/synth.tcl): ORFS's area script
# without its buffering and upsizing, whose buffers the flow removes again
# and whose sizes the repair sets itself.
export SYNTH_SCRIPT       = $(CURDIR)/flow/synth.tcl
export BRX_ABC_SCRIPT     = $(CURDIR)/flow/abc_area.script
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_MEMORY_MAX_BITS = 8192

# Applied by scripts/synth_netlist.tcl, which writes the netlist that the
# floorplan and sign-off read.
export REMOVE_ABC_BUFFERS = 1
