#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# clock_report.sh : clock insertion, skew and utilization report
# ---------------------------------------------------------------------------

set -euo pipefail

# An edit script is sourced once the parasitics are in, for the self-test's
# bad input.

database=build/flow/6_final.odb
edit=
work=build/clock
while [[ $# -gt 0 ]]; do
  case $1 in
    --db)   database=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "clock_report: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "clock_report: $*" >&2
  echo "FAIL clock_report"
  exit 1
}

[[ -f $database ]] || fail "database $database is missing"
[[ -z $edit || -f $edit ]] || fail "edit script $edit is missing"
mkdir -p "$work"
log=$work/clock.log
report=$work/clock_report.txt

status=0
BRX_CLOCK_DB=$database BRX_CLOCK_EDIT=$edit BRX_SPEF_DIR=build/parasitics \
  openroad -threads 3 -exit -no_init -no_splash scripts/clock_report.tcl > "$log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "openroad stopped with status $status, see $log"
grep -q -E '^(PASS|FAIL) clock_report$' "$log" || fail "no verdict, see $log"
{
  echo "database $database"
  grep -E '^(CLOCK |FIGURE |PASS clock_report$|FAIL clock_report$)' "$log"
} > "$report"

# ===========================================================================
# Verdict
# ===========================================================================
unread=$(grep -v -E \
  -e '^database ' \
  -e '^CLOCK [a-z_0-9.]+ (PASS|FAIL): ' \
  -e '^CLOCK parasitics (extracted|spef|estimated)$' \
  -e '^CLOCK figure (core|lane_clk[0-3]) insertion -?[0-9.]+ skew [0-9.]+$' \
  -e '^FIGURE (core_insertion|core_skew|lane_insertion|lane_skew)_ns -?[0-9.]+$' \
  -e '^FIGURE utilization_pct [0-9.]+$' \
  -e '^(PASS|FAIL) clock_report$' \
  "$report" || true)
if [[ -n $unread ]]; then
  echo "$unread" | head -5 >&2
  fail "unparsed lines in $report"
fi

grep -v -E '^(PASS|FAIL) clock_report$' "$report"
if grep -q '^CLOCK parasitics estimated$' "$report"; then
  echo "clock_report: parasitics estimated from placement, so the figures are estimates"
fi
[[ $(grep -c '^FIGURE ' "$report") -eq 5 ]] || fail "the session did not print its five figures"
grep -q '^PASS clock_report$' "$report" || fail "a clock or utilization target is missed"
echo "PASS clock_report"
