# ---------------------------------------------------------------------------
# Makefile : build and check targets of Laramie-BRX
# ---------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c

# ===========================================================================
# Settings
# ===========================================================================
export TMPDIR        := /tmp
export NUM_CORES     := 8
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
.PHONY: synth floorplan scan pdn global_place place

synth:
	@mkdir -p $(BRX_BUILD)
	@$(STAGE) synth -i $(BRX_RTL_FILES) flow/config.mk scripts/synth.sh \
	    scripts/sync_cells.py scripts/count_cells.tcl \
	  -o $(SYNTH_RESULTS)/1_synth.odb $(BRX_BUILD)/1_synth.v $(BRX_BUILD)/synth_cells.txt $(BRX_BUILD)/synchronizers.txt \
	  -- scripts/synth.sh

floorplan: synth
	@$(STAGE) floorplan -i $(BRX_BUILD)/synth.stamp flow/floorplan.tcl $(FLOW_TCL) \
	  -o $(BRX_BUILD)/2_1_floorplan.odb \
	  -- env BRX_SYNTH_DB=$(SYNTH_RESULTS)/1_synth.odb $(OPENROAD) flow/floorplan.tcl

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
	@$(STAGE) place -i $(BRX_BUILD)/global_place.stamp flow/place.tcl $(FLOW_TCL) $(BRX_FUNC_SDC) \
	  -o $(BRX_BUILD)/3_place.odb $(BRX_BUILD)/place_timing.txt \
	  -- $(OPENROAD) flow/place.tcl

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

flow-summary:
	@cat $(BRX_BUILD)/synth_cells.txt $(BRX_BUILD)/floorplan.txt $(BRX_BUILD)/place_timing.txt
	@for stage in synth floorplan scan pdn global_place place; do \
	  printf '%-14s %6s s\n' $$stage "$$(cat $(BRX_BUILD)/$$stage.seconds 2>/dev/null)"; \
	done

# ===========================================================================
# Continuous integration
# ===========================================================================
.PHONY: ci

ci:
	signoff run signoff/brx_top.toml --only lock,design,bench
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/brx_top.toml --early $(BRX_BUILD)/3_1_global_place.odb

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
