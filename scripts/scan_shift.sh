#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh : shift simulation through every chain of the netlist
# ---------------------------------------------------------------------------

set -euo pipefail

# An edit script is sourced on the database before the netlist is written,
# for the self-test's cut chain.

database=build/flow/3_place.odb
chains=build/flow/chains.txt
edit=
work=build/scan
while [[ $# -gt 0 ]]; do
  case $1 in
    --db)     database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --edit)   edit=$2; shift 2 ;;
    --work)   work=$2; shift 2 ;;
    *) echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: $*" >&2
  echo "FAIL scan_shift"
  exit 1
}

[[ -f $database ]] || fail "database $database is missing"
[[ -f $chains ]] || fail "chain list $chains is missing"
[[ -z $edit || -f $edit ]] || fail "edit script $edit is missing"
rm -rf "$work"
mkdir -p "$work"

# ===========================================================================
# Chain lengths
# ===========================================================================
# The flow's list has a header and one row for each of chains 0 to 15.
plusargs=()
declare -A seen=()
while read -r line; do
  if [[ $line =~ ^chain\ +domain\ +registers\ +last$ ]]; then
    continue
  fi
  if [[ ! $line =~ ^([0-9]+)\ +([a-z_0-9]+)\ +([0-9]+)\ +[^\ ]+$ ]]; then
    fail "unparsed line in $chains: '$line'"
  fi
  chain=${BASH_REMATCH[1]}
  length=${BASH_REMATCH[3]}
  [[ -z ${seen[$chain]:-} ]] || fail "chain $chain is listed twice in $chains"
  seen[$chain]=1
  plusargs+=("+length$chain=$length")
done < "$chains"
for chain in $(seq 0 15); do
  [[ -n ${seen[$chain]:-} ]] || fail "chain $chain is missing from $chains"
done
[[ ${#seen[@]} -eq 16 ]] || fail "$chains lists ${#seen[@]} chains, not 16"

# ===========================================================================
# Netlist and cell models
# ===========================================================================
BRX_SCAN_DB=$database BRX_SCAN_EDIT=$edit BRX_SCAN_NETLIST=$work/brx_top.v \
  openroad -threads 3 -exit -no_init -no_splash scripts/scan_netlist.tcl \
  > "$work/netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/netlist.log"
[[ -s $work/brx_top.v ]] || fail "no netlist written, see $work/netlist.log"

# Cell functions come from Liberty. The clock gate has no function there,
# and it and the clock mux take the project's models, unprocessed: Yosys
# turns the gate's latch into a loop that Icarus never settles.
stdcell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $stdcell_liberty ]] || fail "kit Liberty $stdcell_liberty is missing"
yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $stdcell_liberty
  delete sg13g2_mux2_2
  write_verilog -noattr $work/cells.v
" > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/cells.log"

sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram_verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sram_models[@]}"; do
  [[ -f $file ]] || fail "kit file $file is missing"
done

# ===========================================================================
# Simulation
# ===========================================================================
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan.vvp" \
  scripts/scan_shift_tb.sv "$work/brx_top.v" "$work/cells.v" scripts/kit_cell_models.v "${sram_models[@]}" \
  > "$work/iverilog.log" 2>&1 || fail "iverilog failed, see $work/iverilog.log"

status=0
vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/scan.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "vvp stopped with status $status, see $work/scan.log"

# ===========================================================================
# Verdict
# ===========================================================================
unread=$(grep -v -E '^(SCAN |FIGURE |PASS scan_shift$|FAIL scan_shift$)|: \$finish called at ' "$work/scan.log" || true)
if [[ -n $unread ]]; then
  echo "$unread" | head -5 >&2
  fail "unparsed lines in $work/scan.log"
fi

grep -E '^(SCAN |FIGURE )' "$work/scan.log"
results=$(grep -c -E '^SCAN chain [0-9]+ (PASS|FAIL) length [0-9]+' "$work/scan.log" || true)
[[ $results -eq 16 ]] || fail "the run gave $results chain results instead of 16"
grep -q '^PASS scan_shift$' "$work/scan.log" || fail "a chain did not shift its pattern"
echo "PASS scan_shift"
