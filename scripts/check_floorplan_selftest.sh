#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_floorplan_selftest.sh : each bad case must fail its own rule
# ---------------------------------------------------------------------------
set -uo pipefail

database=${BRX_CHECK_DB:-$BRX_BUILD/3_1_global_place.odb}
work=$BRX_BUILD/selftest
mkdir -p "$work"
export BRX_CHECK_SYNCHRONIZERS=$BRX_BUILD/synchronizers.txt
openroad=(openroad -threads "$NUM_CORES" -exit -no_init -no_splash)

check() {
  BRX_CHECK_DB=$database BRX_CHECK_SETTINGS=$1 BRX_CHECK_DEF=$2 \
    "${openroad[@]}" scripts/check_floorplan.tcl > "$3" 2>&1
}

# The good database and settings give the reference verdict of every rule.
check "" "" "$work/floorplan_reference.log"

missed=0
for file in tests/cases/floorplan_bad_*; do
  name=$(basename "$file")
  rule=$(sed -n 's/^# *expect: *//p' "$file" | head -1)
  if [[ -z $rule ]]; then
    echo "$name: no '# expect: RULE' line"
    missed=$((missed + 1))
    continue
  fi
  settings=
  def=
  case $file in
    *.tcl) settings=$file ;;
    *.def) def=$file ;;
  esac
  log=$work/${name%.*}.log
  check "$settings" "$def" "$log"
  status=$?
  if ! grep -q "^PASS $rule:" "$work/floorplan_reference.log"; then
    echo "$name: rule $rule does not pass on the good inputs, so the case proves nothing"
    missed=$((missed + 1))
  elif [[ $status -ne 0 ]] && grep -q "^FAIL $rule:" "$log"; then
    echo "$name: fails on $rule as it must"
  else
    echo "$name: NOT caught (exit $status), see $log"
    missed=$((missed + 1))
  fi
done

if [[ $missed -ne 0 ]]; then
  echo "CHECK FLOORPLAN SELFTEST FAILED: $missed cases"
  exit 1
fi
echo "CHECK FLOORPLAN SELFTEST PASSED"
