# ---------------------------------------------------------------------------
# Makefile : build and check targets of Laramie-BRX
# ---------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c

# ===========================================================================
# Settings
# ===========================================================================
export TMPDIR        := /tmp
export NUM_CORES     := 12
export BRX_BUILD     := build/flow
export BRX_RTL_FILES := rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export BRX_FUNC_SDC  := constraints/brx_top.func.sdc

OPENROAD       := openroad -threads $(NUM_CORES) -exit -no_init -no_splash
STAGE          := scripts/stage.sh
SYNTH_RESULTS  := build/synth/results/ihp-sg13g2/brx_top/base
FLOW_TCL       := flow/common.tcl flow/settings.tcl

# ===========================================================================
# Flow stages
# ===========================================================================
.PHONY: synth floorplan scan pdn global_place place gates cts groute route eco eco2 limits finish gds views

synth:
	@mkdir -p $(BRX_BUILD)
	@$(STAGE) synth -i $(BRX_RTL_FILES) flow/config.mk flow/synth.tcl flow/abc_area.script scripts/synth.sh \
	    scripts/sync_cells.py scripts/synth_netlist.tcl \
	  -o $(BRX_BUILD)/1_synth.odb $(BRX_BUILD)/1_synth.v $(BRX_BUILD)/synth_cells.txt $(BRX_BUILD)/synchronizers.txt \
	  -- scripts/synth.sh

floorplan: synth
	@$(STAGE) floorplan -i $(BRX_BUILD)/synth.stamp flow/floorplan.tcl $(FLOW_TCL) \
	  -o $(BRX_BUILD)/2_1_floorplan.odb \
	  -- env BRX_SYNTH_DB=$(BRX_BUILD)/1_synth.odb $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan -i $(BRX_BUILD)/floorplan.stamp flow/scan.tcl flow/chains.tcl $(FLOW_TCL) \
	  -o $(BRX_BUILD)/2_2_scan.odb \
	  -- $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn -i $(BRX_BUILD)/scan.stamp flow/pdn.tcl $(FLOW_TCL) \
	  -o $(BRX_BUILD)/2_3_pdn.odb \
	  -- $(OPENROAD) flow/pdn.tcl

global_place: pdn
	@$(STAGE) global_place -i $(BRX_BUILD)/pdn.stamp flow/global_place.tcl flow/chains.tcl \
	    $(FLOW_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/3_1_global_place.odb \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place -i $(BRX_BUILD)/global_place.stamp flow/place.tcl flow/clock_tree.tcl $(FLOW_TCL) \
	    $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/3_place.odb $(BRX_BUILD)/place_timing.txt $(BRX_BUILD)/ties.txt $(BRX_BUILD)/fanout_trees.txt \
	  -- $(OPENROAD) flow/place.tcl

BACKEND_TCL    := flow/backend.tcl $(FLOW_TCL)
CLOCK_TCL      := flow/backend.tcl flow/clock_tree.tcl $(FLOW_TCL)

gates: place
	@$(STAGE) gates -i $(BRX_BUILD)/place.stamp flow/clock_gates.tcl $(CLOCK_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/3_2_gates.odb $(BRX_BUILD)/gates.txt \
	  -- $(OPENROAD) flow/clock_gates.tcl

cts: gates
	@$(STAGE) cts -i $(BRX_BUILD)/gates.stamp flow/cts.tcl flow/chains.tcl $(CLOCK_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/4_cts.odb $(BRX_BUILD)/cts_clocks.txt $(BRX_BUILD)/cts_timing.txt \
	  -- $(OPENROAD) flow/cts.tcl

groute: cts
	@$(STAGE) groute -i $(BRX_BUILD)/cts.stamp flow/route.tcl $(CLOCK_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/5_1_groute.odb $(BRX_BUILD)/groute_timing.txt $(BRX_BUILD)/groute_balance.txt \
	  -- env BRX_ROUTE_STEP=global $(OPENROAD) flow/route.tcl

route: groute
	@$(STAGE) route -i $(BRX_BUILD)/groute.stamp flow/route.tcl $(CLOCK_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/5_route.odb $(BRX_BUILD)/route_drc.rpt \
	  -- env BRX_ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

BRX_SHIFT_SDC  := constraints/brx_top.shift.sdc

eco: route
	@$(STAGE) eco -i $(BRX_BUILD)/route.stamp flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl \
	    flow/shift_hold.tcl $(BACKEND_TCL) $(BRX_FUNC_SDC) $(BRX_SHIFT_SDC) \
	  -o $(BRX_BUILD)/5_2_eco.odb $(BRX_BUILD)/eco_drc.rpt $(BRX_BUILD)/eco_after.txt \
	    $(BRX_BUILD)/eco_shift_routed.txt \
	  -- env BRX_SHIFT_SDC=$(BRX_SHIFT_SDC) BRX_ECO_NAME=eco BRX_ECO_INPUT=5_route BRX_ECO_OUTPUT=5_2_eco \
	       $(OPENROAD) flow/eco.tcl

eco2: eco
	@$(STAGE) eco2 -i $(BRX_BUILD)/eco.stamp flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl \
	    flow/shift_hold.tcl $(BACKEND_TCL) $(BRX_FUNC_SDC) $(BRX_SHIFT_SDC) \
	  -o $(BRX_BUILD)/5_3_eco.odb $(BRX_BUILD)/eco2_drc.rpt $(BRX_BUILD)/eco2_after.txt \
	    $(BRX_BUILD)/eco2_shift_routed.txt \
	  -- env BRX_SHIFT_SDC=$(BRX_SHIFT_SDC) BRX_ECO_NAME=eco2 BRX_ECO_INPUT=5_2_eco BRX_ECO_OUTPUT=5_3_eco \
	       $(OPENROAD) flow/eco.tcl

limits: eco2
	@$(STAGE) limits -i $(BRX_BUILD)/eco2.stamp flow/limits.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_tree.tcl \
	    flow/shift_hold.tcl $(BACKEND_TCL) $(BRX_FUNC_SDC) $(BRX_SHIFT_SDC) \
	  -o $(BRX_BUILD)/5_4_limits.odb $(BRX_BUILD)/limits_drc.rpt $(BRX_BUILD)/limits_after.txt \
	    $(BRX_BUILD)/limits_shift_routed.txt \
	  -- env BRX_SHIFT_SDC=$(BRX_SHIFT_SDC) $(OPENROAD) flow/limits.tcl

finish: limits
	@$(STAGE) finish -i $(BRX_BUILD)/limits.stamp flow/finish.tcl $(BACKEND_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/6_final.odb $(BRX_BUILD)/6_final.v $(BRX_BUILD)/6_final.def \
	  -- env BRX_FINISH_STEP=final $(OPENROAD) flow/finish.tcl

# ===========================================================================
# GDS and hand-off views
# ===========================================================================
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
BRX_VIEWS      := build/views
VIEW_CORNERS   := slow typ fast

# The SRAM layouts carry empty bit-cell placeholders.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: finish
	@$(STAGE) gds -i $(BRX_BUILD)/finish.stamp $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  -o $(BRX_BUILD)/6_final.gds $(BRX_BUILD)/layout.png \
	  -- $(MAKE) --no-print-directory gds-stream

# KLayout reads the LEF paths of the technology file relative to the DEF's
# folder. Without them the GDS loses its vias with only a warning.
.PHONY: gds-stream
gds-stream:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BRX_BUILD)/brx_top.lyt --lef-files $(GDS_LEFS) --reference-dir $(BRX_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map --use-relative-paths
	klayout -zz -rd design_name=brx_top -rd in_def=$(BRX_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BRX_BUILD)/6_final.gds \
	  -rd tech_file=$(BRX_BUILD)/brx_top.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py
	python3 -c 'import klayout.lay as lay; view = lay.LayoutView(); \
	  view.load_layout("$(BRX_BUILD)/6_final.gds", True); view.load_layer_props("$(PLATFORM_DIR)/sg13g2.lyp"); \
	  view.set_config("grid-visible", "false"); view.set_config("text-visible", "false"); \
	  view.max_hier_levels = 1; view.zoom_fit(); \
	  view.save_image("$(BRX_BUILD)/layout.png", 640, 462)'

views: gds
	@mkdir -p $(BRX_VIEWS)
	@$(STAGE) views -i $(BRX_BUILD)/gds.stamp flow/finish.tcl $(BACKEND_TCL) $(BRX_FUNC_SDC) \
	    constraints/brx_top.shift.sdc \
	  -o $(foreach corner,$(VIEW_CORNERS),$(BRX_VIEWS)/brx_top.$(corner).lib $(BRX_VIEWS)/brx_top.$(corner).spef) \
	    $(BRX_VIEWS)/brx_top.lef $(BRX_VIEWS)/brx_top.gds $(BRX_VIEWS)/brx_top.v \
	  -- $(MAKE) --no-print-directory views-write

# Timing models are written from the functional SDC without its input
# drivers, one corner to a session.
.PHONY: views-write
views-write:
	cp $(BRX_BUILD)/6_final.gds $(BRX_VIEWS)/brx_top.gds
	cp $(BRX_BUILD)/6_final.v $(BRX_VIEWS)/brx_top.v
	cp $(BRX_FUNC_SDC) constraints/brx_top.shift.sdc $(BRX_VIEWS)/
	grep -v '^set_driving_cell' $(BRX_FUNC_SDC) > $(BRX_VIEWS)/brx_top.views.sdc
	for corner in $(VIEW_CORNERS); do \
	  env BRX_FINISH_STEP=views BRX_VIEWS=$(BRX_VIEWS) BRX_VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/finish.tcl > $(BRX_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done

# ===========================================================================
# Checks
# ===========================================================================
.PHONY: ci-flow ci-flow-selftest check-floorplan check-floorplan-selftest flow-summary

CHECK_DB ?= $(BRX_BUILD)/3_place.odb

ci-flow: global_place
	env BRX_CHECK_DB=$(BRX_BUILD)/3_1_global_place.odb $(OPENROAD) scripts/check_flow.tcl \
	  | tee $(BRX_BUILD)/logs/check_flow.log
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BRX_BUILD)/3_1_global_place.odb

ci-flow-selftest: global_place
	scripts/check_flow_selftest.sh

check-floorplan:
	env BRX_CHECK_DB=$(CHECK_DB) BRX_CHECK_SYNCHRONIZERS=$(BRX_BUILD)/synchronizers.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(BRX_BUILD)/logs/check_floorplan.log

check-floorplan-selftest: global_place
	scripts/check_floorplan_selftest.sh

# Hand-off views read against the final layout and the sign-off run
.PHONY: check-views check-views-selftest
SIGNOFF_OUT ?= build/signoff/brx_top
CHECK_VIEWS  = env BRX_CHECK_DB=$(OWN_DB) BRX_VIEWS=$(BRX_VIEWS) BRX_SIGNOFF=$(SIGNOFF_OUT) \
               $(OPENROAD) scripts/check_views.tcl

check-views:
	$(CHECK_VIEWS) | tee $(BRX_BUILD)/logs/check_views.log

check-views-selftest:
	@mkdir -p build/selftest
	@$(CHECK_VIEWS) > build/selftest/views_good.log 2>&1 || true
	@for case in tests/cases/views_*.tcl; do \
	  $(EXPECT_FAILURE) check_views $$case build/selftest/views_$$(basename $$case .tcl).log \
	    --reference build/selftest/views_good.log -- env BRX_VIEWS_EDIT=$$case $(CHECK_VIEWS) || exit 1; \
	done

# Repair buffers by the net they repair (global placement and final
# layout), and hold buffers and routed wire by class (final layout)
.PHONY: measure
measure:
	env BRX_CHECK_DB=$(BRX_BUILD)/3_1_global_place.odb BRX_REPORT=$(BRX_BUILD)/repair_roots_place.txt \
	  $(OPENROAD) scripts/repair_roots.tcl > $(BRX_BUILD)/logs/repair_roots_place.log
	env BRX_CHECK_DB=$(BRX_BUILD)/6_final.odb BRX_REPORT=$(BRX_BUILD)/repair_roots_final.txt \
	  $(OPENROAD) scripts/repair_roots.tcl > $(BRX_BUILD)/logs/repair_roots_final.log
	env BRX_CHECK_DB=$(BRX_BUILD)/6_final.odb BRX_REPORT=$(BRX_BUILD)/hold_classes.txt \
	  $(OPENROAD) scripts/hold_classes.tcl > $(BRX_BUILD)/logs/hold_classes.log
	env BRX_CHECK_DB=$(BRX_BUILD)/6_final.odb BRX_KINDS=$(BRX_BUILD)/instance_kinds.tsv \
	  BRX_CLOCK_NETS=$(BRX_BUILD)/clock_nets.txt \
	  $(OPENROAD) scripts/count_placed.tcl > $(BRX_BUILD)/logs/cell_count_final.log
	openroad -python scripts/wire_classes.py $(BRX_BUILD)/6_final.odb $(BRX_BUILD)/instance_kinds.tsv \
	  $(BRX_BUILD)/clock_nets.txt $(BRX_BUILD)/wire_classes.txt > $(BRX_BUILD)/logs/wire_classes.log
	@cat $(BRX_BUILD)/repair_roots_place.txt $(BRX_BUILD)/repair_roots_final.txt $(BRX_BUILD)/hold_classes.txt \
	  $(BRX_BUILD)/wire_classes.txt

# Sign-off's power per instance by the cell kinds of scripts/count_placed.tcl
.PHONY: power-groups
power-groups:
	env BRX_CHECK_DB=$(BRX_BUILD)/6_final.odb BRX_KINDS=$(BRX_BUILD)/instance_kinds.tsv \
	  $(OPENROAD) scripts/count_placed.tcl > $(BRX_BUILD)/logs/cell_count_final.log
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv $(BRX_BUILD)/instance_kinds.tsv \
	  | tee $(BRX_BUILD)/power_groups.txt

.PHONY: cell-count
cell-count:
	env BRX_CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/count_placed.tcl | tee $(BRX_BUILD)/logs/cell_count.log

flow-summary:
	@cat $(BRX_BUILD)/synth_cells.txt $(BRX_BUILD)/floorplan.txt $(BRX_BUILD)/place_timing.txt
	@for stage in synth floorplan scan pdn global_place place; do \
	  printf '%-14s %6s s\n' $$stage "$$(cat $(BRX_BUILD)/$$stage.seconds 2>/dev/null)"; \
	done

# ===========================================================================
# Continuous integration
# ===========================================================================
.PHONY: ci

# The function checks need only the sources, so they run beside the flow.
ci:
	@mkdir -p build/signoff
	signoff run signoff/brx_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
	  > build/signoff/ci_function.log 2>&1 & function=$$!; \
	flow=0; $(MAKE) --no-print-directory ci-flow || flow=$$?; \
	function_status=0; wait $$function || function_status=$$?; \
	cat build/signoff/ci_function.log; \
	exit $$(( flow || function_status ))
	signoff run signoff/brx_top.toml --early $(BRX_BUILD)/3_1_global_place.odb --out build/signoff/ci_early
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-selftest antenna-strict-selftest

# ===========================================================================
# Reference model and layout picture
# ===========================================================================
.PHONY: model picture

model:
	python3 model/gen_cases.py

picture:
	openroad -python scripts/layout_picture.py $(CHECK_DB) runs/layout_place.png 700

# ===========================================================================
# Housekeeping
# ===========================================================================
.PHONY: clean-flow

clean-flow:
	rm -rf build/flow build/synth

# ===========================================================================
# Own sign-off scripts
# ===========================================================================
.PHONY: own-signoff own-selftest reset-xcheck scan-shift gray-report clock-report lane-latency \
        reset-xcheck-selftest scan-shift-selftest gray-report-selftest clock-report-selftest \
        lane-latency-selftest antenna-strict antenna-strict-selftest

# Database for the scan, Gray and clock scripts
OWN_DB     ?= $(BRX_BUILD)/6_final.odb
OWN_GDS    ?= $(BRX_BUILD)/6_final.gds
PYTHON_EXE ?= python3
OWN_CHECKS := reset-xcheck scan-shift gray-report clock-report lane-latency antenna-strict

reset-xcheck:
	scripts/reset_xcheck.sh

scan-shift:
	scripts/scan_shift.sh --db $(OWN_DB) --chains $(BRX_BUILD)/chains.txt

gray-report:
	scripts/gray_report.sh --db $(OWN_DB)

clock-report:
	scripts/clock_report.sh --db $(OWN_DB)

# Takes the layout figures from the last clock and Gray reports
lane-latency:
	scripts/lane_latency.sh

# The kit's antenna rules read strictly on the GDS, SRAM layouts included
antenna-strict:
	scripts/antenna_strict.sh --gds $(OWN_GDS) --def $(BRX_BUILD)/6_final.def

# Every script runs, and the target fails at the end if any of them failed.
own-signoff:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_DB=$(OWN_DB) || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "OWN SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "OWN SIGNOFF PASS"

# ---------------------------------------------------------------------------
# Self-tests: each script on its bad input in tests/cases/
# ---------------------------------------------------------------------------
# The good input runs first, and the bad case's expected text must not
# appear in its log.
EXPECT_FAILURE := scripts/expect_failure.sh

reset-xcheck-selftest:
	@mkdir -p build/selftest
	@scripts/reset_xcheck.sh --work build/selftest/xcheck_good > build/selftest/xcheck_good.log 2>&1 || true
	$(EXPECT_FAILURE) reset_xcheck tests/cases/reset_xcheck_no_rresp_reset.patch build/selftest/xcheck_bad.log \
	  --reference build/selftest/xcheck_good.log \
	  -- scripts/reset_xcheck.sh --patch tests/cases/reset_xcheck_no_rresp_reset.patch --work build/selftest/xcheck_bad

scan-shift-selftest:
	@mkdir -p build/selftest
	@scripts/scan_shift.sh --db $(OWN_DB) --chains $(BRX_BUILD)/chains.txt --work build/selftest/scan_good \
	  > build/selftest/scan_good.log 2>&1 || true
	$(EXPECT_FAILURE) scan_shift tests/cases/scan_cut_chain.tcl build/selftest/scan_bad.log \
	  --reference build/selftest/scan_good.log \
	  -- scripts/scan_shift.sh --db $(OWN_DB) --chains $(BRX_BUILD)/chains.txt \
	       --edit tests/cases/scan_cut_chain.tcl --work build/selftest/scan_bad

gray-report-selftest:
	@mkdir -p build/selftest
	@scripts/gray_report.sh --db $(OWN_DB) --work build/selftest/gray_good > build/selftest/gray_good.log 2>&1 || true
	$(EXPECT_FAILURE) gray_report tests/cases/gray_slow_bit.tcl build/selftest/gray_bad.log \
	  --reference build/selftest/gray_good.log \
	  -- scripts/gray_report.sh --db $(OWN_DB) --edit tests/cases/gray_slow_bit.tcl --work build/selftest/gray_bad

clock-report-selftest:
	@mkdir -p build/selftest
	@scripts/clock_report.sh --db $(OWN_DB) --work build/selftest/clock_good > build/selftest/clock_good.log 2>&1 || true
	$(EXPECT_FAILURE) clock_report tests/cases/clock_slow_leaf.tcl build/selftest/clock_bad.log \
	  --reference build/selftest/clock_good.log \
	  -- scripts/clock_report.sh --db $(OWN_DB) --edit tests/cases/clock_slow_leaf.tcl --work build/selftest/clock_bad

lane-latency-selftest:
	@mkdir -p build/selftest
	@scripts/lane_latency.sh --work build/selftest/latency_good > build/selftest/latency_good.log 2>&1 || true
	$(EXPECT_FAILURE) lane_latency tests/cases/lane_latency_late_release.patch build/selftest/latency_bad.log \
	  --reference build/selftest/latency_good.log \
	  -- scripts/lane_latency.sh --patch tests/cases/lane_latency_late_release.patch --work build/selftest/latency_bad

# The good input carries a diode on the gate's Metal1, the bad one not.
antenna-strict-selftest:
	@mkdir -p build/selftest
	@$(PYTHON_EXE) tests/cases/antenna_bare_gate.py build/selftest/antenna_good.gds --diode
	@$(PYTHON_EXE) tests/cases/antenna_bare_gate.py build/selftest/antenna_bad.gds
	@scripts/antenna_strict.sh --gds build/selftest/antenna_good.gds --def none --work build/selftest/antenna_good \
	  > build/selftest/antenna_good.log 2>&1 || true
	$(EXPECT_FAILURE) antenna_strict tests/cases/antenna_bare_gate.py build/selftest/antenna_bad.log \
	  --reference build/selftest/antenna_good.log \
	  -- scripts/antenna_strict.sh --gds build/selftest/antenna_bad.gds --def none --work build/selftest/antenna_bad

own-selftest:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-selftest OWN_DB=$(OWN_DB) || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "OWN SELFTEST FAIL:$$failed"; exit 1; fi; \
	echo "OWN SELFTEST PASS"

# ===========================================================================
# Sign-off
# ===========================================================================
# The whole sign-off: the flow to GDS, then the signoff command beside the
# hand-off views and the project's own scripts, which all run even when one
# of them fails so that every miss is reported. The views are read against
# the command's port figures once both are done. SIGNOFF_ARGS passes
# options such as --record to the command.
.PHONY: signoff
SIGNOFF_ARGS ?=

signoff: gds
	@mkdir -p build/signoff
	signoff run signoff/brx_top.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > build/signoff/signoff_run.log 2>&1 & \
	run=$$!; \
	views=0; $(MAKE) --no-print-directory views || views=$$?; \
	own=0; $(MAKE) --no-print-directory own-signoff || own=$$?; \
	status=0; wait $$run || status=$$?; \
	cat build/signoff/signoff_run.log; \
	if (( views == 0 )); then $(MAKE) --no-print-directory check-views || views=$$?; fi; \
	exit $$(( status || own || views ))
