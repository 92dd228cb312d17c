#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset run of the RTL in Icarus
# ---------------------------------------------------------------------------

set -euo pipefail

# A patch is applied to a copy of rtl/, for the self-test's bad input.

patch_file=
work=build/xcheck
while [[ $# -gt 0 ]]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    *) echo "reset_xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: $*" >&2
  echo "FAIL reset_xcheck"
  exit 1
}

sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ring_macro=RM_IHPSG13_1P_512x64_c2_bm_bist
queue_macro=RM_IHPSG13_2P_256x32_c2_bm_bist
for file in "$sram_verilog/$ring_macro.v" "$sram_verilog/$queue_macro.v" \
            "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram_liberty/${ring_macro}_typ_1p20V_25C.lib" "$sram_liberty/${queue_macro}_typ_1p20V_25C.lib"; do
  [[ -f $file ]] || fail "kit file $file is missing"
done

# ===========================================================================
# Sources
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

# ===========================================================================
# RTL into plain Verilog
# ===========================================================================
# Icarus cannot elaborate parts of the RTL (unpacked array parameters,
# variable part-selects in some contexts), so the slang front end reads it
# and only its processes are lowered. No optimization runs, and every
# register keeps its reset as written.
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib scripts/kit_cell_models.v
  read_liberty -lib $sram_liberty/${ring_macro}_typ_1p20V_25C.lib $sram_liberty/${queue_macro}_typ_1p20V_25C.lib
  read_slang ${sources[*]} --top brx_top
  proc
  bwmuxmap
  write_verilog -noattr $work/brx_top_rtl.v
" > /dev/null 2>&1 || fail "yosys could not read the RTL, see $work/yosys.log"

# ===========================================================================
# Four-state simulation
# ===========================================================================
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/xcheck.vvp" \
  scripts/reset_xcheck_tb.sv "$work/brx_top_rtl.v" scripts/kit_cell_models.v \
  "$sram_verilog/$ring_macro.v" "$sram_verilog/$queue_macro.v" \
  "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/iverilog.log" 2>&1 || fail "iverilog failed, see $work/iverilog.log"

status=0
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "vvp stopped with status $status, see $work/xcheck.log"

# ===========================================================================
# Verdict
# ===========================================================================
# Every line of the run must be one that the bench prints.
unread=$(grep -v -E '^(XCHECK |FIGURE |PASS reset_xcheck$|FAIL reset_xcheck$)|: \$finish called at ' "$work/xcheck.log" || true)
if [[ -n $unread ]]; then
  echo "$unread" | head -5 >&2
  fail "unparsed lines in $work/xcheck.log"
fi

grep -E '^(XCHECK |FIGURE )' "$work/xcheck.log"
figures=$(grep -c '^FIGURE reset_xcheck_unknown_samples ' "$work/xcheck.log" || true)
[[ $figures -eq 1 ]] || fail "the run printed $figures figure lines instead of one"
grep -q '^PASS reset_xcheck$' "$work/xcheck.log" || fail "the bench found unknown outputs or a stuck handshake"
echo "PASS reset_xcheck"
