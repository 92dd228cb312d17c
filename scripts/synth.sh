#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# synth.sh : ORFS synthesis, synchronizer list and cell counts
# ---------------------------------------------------------------------------
set -euo pipefail

orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk
      WORK_HOME=build/synth NUM_CORES="$NUM_CORES")
results=build/synth/results/ihp-sg13g2/brx_top/base

# ORFS decides by file dates, so its results are cleared first.
"${orfs[@]}" clean_synth
"${orfs[@]}" synth

python3 scripts/sync_cells.py "$results/1_1_yosys_canonicalize.rtlil" brx_top \
  > "$BRX_BUILD/synchronizers.txt"

# The netlist that sign-off reads, without ABC's buffers
openroad -threads "$NUM_CORES" -exit -no_init -no_splash scripts/synth_netlist.tcl
