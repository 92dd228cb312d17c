#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gray_report.sh : Gray pointer report at the slow and fast corners
# ---------------------------------------------------------------------------

set -euo pipefail

# An edit script is sourced in each session once the parasitics are in, for
# the self-test's bad input.

database=build/flow/6_final.odb
edit=
work=build/gray
while [[ $# -gt 0 ]]; do
  case $1 in
    --db)   database=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "gray_report: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "gray_report: $*" >&2
  echo "FAIL gray_report"
  exit 1
}

[[ -f $database ]] || fail "database $database is missing"
[[ -z $edit || -f $edit ]] || fail "edit script $edit is missing"
mkdir -p "$work"
report=$work/gray_report.txt
rm -f "$report"

# ===========================================================================
# One session per corner
# ===========================================================================
for corner in slow fast; do
  log=$work/gray_$corner.log
  status=0
  BRX_CORNER=$corner BRX_GRAY_DB=$database BRX_GRAY_EDIT=$edit BRX_SPEF_DIR=build/parasitics \
    openroad -threads 3 -exit -no_init -no_splash scripts/gray_report.tcl > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || fail "openroad stopped with status $status at the $corner corner, see $log"
  grep -q -E "^(PASS|FAIL) gray_report_$corner$" "$log" || fail "no verdict at the $corner corner, see $log"
  grep -E '^(GRAY |FIGURE )' "$log" >> "$report"
done

# ===========================================================================
# Verdict
# ===========================================================================
# Every report line has one of the forms that the session prints.
unread=$(grep -v -E \
  -e '^GRAY corner +lane +bus +bit +delay +arrival +launch$' \
  -e '^GRAY (slow|fast) +[0-3] +(wr|rd)_gray +[0-4] +[0-9.]+ +-?[0-9.]+  [^ ]+$' \
  -e '^GRAY lane [0-3] (wr|rd)_gray bus delay [0-9.]+ ns skew [0-9.]+ ns (PASS|FAIL)$' \
  -e '^GRAY lane [0-3] (wr|rd)_gray (bit [0-4] )?FAIL: ' \
  -e '^GRAY parasitics (extracted|spef|estimated)$' \
  -e '^FIGURE gray_(delay|skew)_ns_(slow|fast) [0-9.]+$' \
  "$report" || true)
if [[ -n $unread ]]; then
  echo "$unread" | head -5 >&2
  fail "unparsed lines in $report"
fi

buses=$(grep -c -E '^GRAY lane [0-3] (wr|rd)_gray bus delay .* PASS$' "$report" || true)
cat "$report"

worst() {
  grep -E "^FIGURE gray_$1_ns_(slow|fast) " "$report" | awk '{ if ($3 > worst) worst = $3 } END { printf "%.3f", worst }'
}
[[ $(grep -c '^FIGURE ' "$report") -eq 4 ]] || fail "the sessions printed no figure for each corner"
if grep -q '^GRAY parasitics estimated$' "$report"; then
  echo "gray_report: parasitics estimated from placement, so the figures are estimates"
fi
echo "FIGURE gray_delay_ns $(worst delay)"
echo "FIGURE gray_skew_ns $(worst skew)"
[[ $buses -eq 16 ]] || fail "$buses of 16 bus reports (8 buses at 2 corners) pass"
echo "PASS gray_report"
