#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_flow_selftest.sh : the CI gate must fail on each broken input
# ---------------------------------------------------------------------------
set -uo pipefail

database=${BRX_CHECK_DB:-$BRX_BUILD/3_1_global_place.odb}
work=$BRX_BUILD/selftest
mkdir -p "$work"
openroad=(openroad -threads "$NUM_CORES" -exit -no_init -no_splash)

# Each case: name, rule that must fail, text of its failure line
cases=(
  "sdc_unmatched  sdc         no_such_register"
  "unconstrained  constrained selftest_probe"
  "macro_off_grid macros      off the"
  "macro_overlap  macros      overlaps"
  "macro_outside  macros      outside the die"
  "supply         supply      is not on VDD"
)

# The unchanged inputs give the reference, which must not show the same line.
BRX_CHECK_DB=$database "${openroad[@]}" scripts/check_flow.tcl > "$work/flow_reference.log" 2>&1

missed=0
for entry in "${cases[@]}"; do
  read -r name rule text <<< "$entry"
  sdc=$BRX_FUNC_SDC
  case_db=$database
  if [[ $name == sdc_unmatched ]]; then
    sdc=$work/unmatched.sdc
    cp "$BRX_FUNC_SDC" "$sdc"
    echo 'set_false_path -to [get_pins {no_such_register/D}]' >> "$sdc"
  else
    case_db=$work/$name.odb
    BRX_CHECK_DB=$database BRX_FAULT=$name BRX_FAULT_DB=$case_db \
      "${openroad[@]}" scripts/flow_faults.tcl > "$work/$name.fault.log" 2>&1 || {
        echo "$name: could not build the broken database, see $work/$name.fault.log"
        missed=$((missed + 1))
        continue
      }
  fi
  BRX_CHECK_DB=$case_db BRX_FUNC_SDC=$sdc "${openroad[@]}" scripts/check_flow.tcl > "$work/$name.log" 2>&1
  status=$?
  if grep -q "^FAIL $rule:.*$text" "$work/flow_reference.log"; then
    echo "$name: the unchanged inputs already fail with '$text', so the case proves nothing"
    missed=$((missed + 1))
  elif [[ $status -ne 0 ]] && grep -q "^FAIL $rule:.*$text" "$work/$name.log"; then
    echo "$name: fails on $rule as it must ($(grep -m1 "^FAIL $rule:.*$text" "$work/$name.log"))"
  else
    echo "$name: NOT caught (exit $status), see $work/$name.log"
    missed=$((missed + 1))
  fi
done

if [[ $missed -ne 0 ]]; then
  echo "CHECK FLOW SELFTEST FAILED: $missed cases not caught"
  exit 1
fi
echo "CHECK FLOW SELFTEST PASSED"
