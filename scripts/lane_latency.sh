#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lane_latency.sh : lane marker latency from RTL and the clock reports
# ---------------------------------------------------------------------------

set -euo pipefail

# A patch is applied to a copy of rtl/, for the self-test's bad input.

patch_file=
clock_report=build/clock/clock_report.txt
gray_report=build/gray/gray_report.txt
work=build/latency
while [[ $# -gt 0 ]]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --clock) clock_report=$2; shift 2 ;;
    --gray)  gray_report=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    *) echo "lane_latency: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "lane_latency: $*" >&2
  echo "FAIL lane_latency"
  exit 1
}

limit=214.491

sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram_verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sram_models[@]}"; do
  [[ -f $file ]] || fail "kit file $file is missing"
done

# ===========================================================================
# RTL sweep
# ===========================================================================
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "patch $patch_file is missing"
  patch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 || fail "patch $patch_file does not apply, see $work/patch.log"
fi
sources=("$work/rtl/brx_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [[ $file == */brx_pkg.sv ]] || sources+=("$file")
done

verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module lane_latency_tb -Mdir "$work/obj" -o lane_latency \
  scripts/lane_latency_tb.sv "${sources[@]}" scripts/kit_cell_models.v "${sram_models[@]}" \
  > "$work/verilator.log" 2>&1 || fail "verilator failed, see $work/verilator.log"

status=0
"$work/obj/lane_latency" > "$work/latency.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "the simulation stopped with status $status, see $work/latency.log"

unread=$(grep -v -E '^(LATENCY |FIGURE |PASS lane_latency$|FAIL lane_latency$|- )' "$work/latency.log" || true)
if [[ -n $unread ]]; then
  echo "$unread" | head -5 >&2
  fail "unparsed lines in $work/latency.log"
fi
grep -E '^(LATENCY |FIGURE )' "$work/latency.log"
grep -q '^PASS lane_latency$' "$work/latency.log" || fail "the RTL sweep missed the limit or a trial went wrong"

declare -A rtl_worst=()
while read -r lane value; do
  rtl_worst[$lane]=$value
done < <(sed -n 's/^LATENCY lane \([0-3]\) last: worst \([0-9.]*\) ns .*/\1 \2/p' "$work/latency.log")
[[ ${#rtl_worst[@]} -eq 4 ]] || fail "the sweep gave ${#rtl_worst[@]} lane results instead of 4"

# ===========================================================================
# Layout figures
# ===========================================================================
# The simulation has ideal clocks. Its sweep covers every phase of the lane
# edges against the core edges, so the core tree's insertion only moves the
# phase. What it cannot cover is the lane side running late against the
# lane pin: the lane tree's insertion, and the write pointer's delay to the
# core synchronizer. Both are added to each lane's worst figure.
combined=1
declare -A insertion=()
declare -A pointer=()
if [[ -f $clock_report && -f $gray_report ]]; then
  while read -r lane value; do
    insertion[$lane]=$value
  done < <(sed -n 's/^CLOCK figure lane_clk\([0-3]\) insertion \([-0-9.]*\) skew .*/\1 \2/p' "$clock_report")
  while read -r lane value; do
    if [[ -z ${pointer[$lane]:-} ]] || awk -v a="$value" -v b="${pointer[$lane]}" 'BEGIN { exit !(a > b) }'; then
      pointer[$lane]=$value
    fi
  done < <(sed -n 's/^GRAY lane \([0-3]\) wr_gray bus delay \([0-9.]*\) ns .*/\1 \2/p' "$gray_report")
  if [[ ${#insertion[@]} -ne 4 || ${#pointer[@]} -ne 4 ]]; then
    fail "$clock_report or $gray_report lacks a lane's figures"
  fi
  echo "LATENCY layout figures from $clock_report ($(head -1 "$clock_report")) and $gray_report"
else
  combined=0
  echo "LATENCY no clock or Gray report, so the figure is the RTL sweep's alone"
fi

worst=0
for lane in 0 1 2 3; do
  if [[ $combined -eq 1 ]]; then
    total=$(awk -v a="${rtl_worst[$lane]}" -v b="${insertion[$lane]}" -v c="${pointer[$lane]}" 'BEGIN { printf "%.3f", a + b + c }')
    echo "LATENCY lane $lane: RTL ${rtl_worst[$lane]} + lane insertion ${insertion[$lane]} + write pointer ${pointer[$lane]} = $total ns"
  else
    total=${rtl_worst[$lane]}
  fi
  worst=$(awk -v a="$total" -v b="$worst" 'BEGIN { printf "%.3f", (a > b) ? a : b }')
done

echo "FIGURE lane_latency_ns $worst"
awk -v a="$worst" -v b="$limit" 'BEGIN { exit !(a <= b) }' || fail "$worst ns is over the $limit ns limit"
echo "PASS lane_latency"
