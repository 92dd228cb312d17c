#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# expect_failure.sh : a check on a bad input must fail for its reason
# ---------------------------------------------------------------------------

set -uo pipefail

# Arguments: NAME CASE LOG [--reference GOOD_LOG] -- COMMAND...
# The case's '# expect: TEXT' line gives text that the failing run must
# print, so a failure for another reason (a crash, a missing file) is not
# taken as the check working. The same check on the good input must not
# print it, or the case proves nothing.

name=$1
case_file=$2
log=$3
shift 3
reference=
if [[ ${1:-} == "--reference" ]]; then
  reference=$2
  shift 2
fi
if [[ ${1:-} != "--" ]]; then
  echo "expect_failure: no command for $name" >&2
  exit 2
fi
shift

if [[ ! -f $case_file ]]; then
  echo "SELFTEST $name: bad input $case_file is missing"
  exit 1
fi
expected=$(sed -n 's/^\(#\|\/\/\) *expect: *//p' "$case_file" | head -1)
if [[ -z $expected ]]; then
  echo "SELFTEST $name: $case_file has no '# expect: TEXT' line"
  exit 1
fi

if [[ -n $reference ]]; then
  if [[ ! -f $reference ]]; then
    echo "SELFTEST $name: reference log $reference is missing"
    exit 1
  fi
  if ! grep -q -E '^(PASS|FAIL) ' "$reference"; then
    echo "SELFTEST $name: the check did not finish on the good input (see $reference)"
    exit 1
  fi
  if grep -q -F -- "$expected" "$reference"; then
    echo "SELFTEST $name: the good input already prints '$expected' (see $reference), so $case_file proves nothing"
    exit 1
  fi
fi

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [[ $status -eq 0 ]]; then
  echo "SELFTEST $name: NOT caught, the check passed on $case_file (see $log)"
  exit 1
fi
if ! grep -q -F -- "$expected" "$log"; then
  echo "SELFTEST $name: failed (exit $status) but without '$expected', see $log"
  exit 1
fi
echo "SELFTEST $name: fails on $case_file as it must ($expected)"
