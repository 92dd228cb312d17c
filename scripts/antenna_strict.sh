#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# antenna_strict.sh : the kit's antenna rules read strictly on the GDS
# ---------------------------------------------------------------------------
#
# scripts/antenna_strict.sh [--gds GDS] [--def DEF] [--top CELL] [--work DIR]
#                           [--threads N]
#
# The kit's KLayout antenna deck takes a net as protected on every layer
# once any diffusion (a driver or a diode) is on it, though a driver or
# diode protects a gate only from the metal layer that joins it; the
# router's check_antennas and sign-off read an SRAM only through its LEF,
# without the metal and gates inside it. This script writes a copy of the
# kit's deck at run time into the work folder (nothing of the kit is kept in
# the repository) in which, layer by layer, a net's metal counts against its
# gates unless a diffusion is joined to them by that layer or a lower one, and
# in which the diode flag is never set, so that every net is held to the
# ratio without a diode (Ant.b, Ant.d). It runs the copy on the whole GDS,
# SRAM layouts included, and reads the report.
#
# Verdict: a gate whose cumulative metal ratio (Ant.b) is at most 220
# against the limit of 200 stands and is listed, as signoff's notes on this
# kit allow for this strict copy ('signoff help closing', ihp-sg13g2).
# Every other marker of any rule fails the check.

set -euo pipefail

gds=build/flow/6_final.gds
def=build/flow/6_final.def
top=brx_top
work=build/antenna_strict
threads=3
while [[ $# -gt 0 ]]; do
  case $1 in
    --gds)     gds=$2; shift 2 ;;
    --def)     def=$2; shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "antenna_strict: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "antenna_strict: $*" >&2
  echo "FAIL antenna_strict"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || fail "the kit's deck $decks/antenna.drc is missing"
[[ -f $gds ]] || fail "GDS $gds is missing"
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
command -v klayout > /dev/null || fail "klayout is not on PATH"
mkdir -p "$work"
# KLayout takes a relative report path from elsewhere, so every path given
# to it is absolute.
work=$(realpath "$work")
gds=$(realpath "$gds")
deck=$work/strict.drc
report=$work/antenna.lyrdb
log=$work/klayout.log
rm -f "$deck" "$report" "$log"

# ===========================================================================
# The strict copy of the deck
# ===========================================================================
# Three edits, each of which must take: the diode flag is 0 for every net,
# each layer's ratio reads 0 where a diffusion of over 0.16 um2 joins the
# gate by that layer, and the deck finds its rule values in the kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
grep -q "\"put('has_diode', 0)\"" "$deck" || fail "the diode flag edit did not take in $deck"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$deck" || fail "the layer diode edit did not take in $deck"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "the layer ratio edit did not take in $deck"
grep -q "^script_dir = '$decks'\$" "$deck" || fail "the rule value folder edit did not take in $deck"

# ===========================================================================
# Run and read
# ===========================================================================
start=$(date +%s)
status=0
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "klayout stopped with status $status, see $log"
grep -q 'Executing rule Ant.i' "$log" || fail "the deck did not reach its last rule, see $log"
[[ -f $report ]] || fail "klayout wrote no report $report"
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s on $gds"

status=0
"$python" scripts/antenna_strict.py "$report" "$gds" "$top" "$def" > "$work/antenna_strict.txt" || status=$?
cat "$work/antenna_strict.txt"
[[ $status -eq 0 || $status -eq 1 ]] || fail "the report reader stopped with status $status"
grep -q -E '^(PASS|FAIL) antenna_strict$' "$work/antenna_strict.txt" || fail "the report reader gave no verdict"
[[ $status -eq 0 ]] || exit 1
