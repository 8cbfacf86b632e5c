#!/bin/bash
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

clean="detailed route: 0 violations in x
detailed route: 0 antenna violations
extracted slow max worst slack 0.010 ns, total negative slack 0.000 ns
extracted fast max worst slack 2.000 ns, total negative slack 0.000 ns
extracted slow min worst slack 0.100 ns, total negative slack 0.000 ns
extracted fast min worst slack 0.020 ns, total negative slack 0.000 ns"
touch "$work/pending"

passed=0
failed=0
expect() {
    local want=$1 name=$2
    shift 2
    if python3 scripts/check_route.py "$work/$name" --pending "$work/pending" "$@" >/dev/null; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "check_route: $name gave $got, expected $want"; fi
}

echo "$clean" > "$work/clean"
expect pass clean
echo "$clean" | sed 's/0 violations in/3 violations in/' > "$work/drc"
expect fail drc
echo "$clean" | sed 's/slow max worst slack 0.010/slow max worst slack -0.200/' > "$work/setup"
expect fail setup
# a negative slack that signoff/pending lists under the sign-off corner's name passes
echo "xtc:slack:setup/func/slow_1p08V_125C  listed" > "$work/pending"
expect pass setup
# a row of the base configuration does not cover the ECO's layout
expect fail setup --name xtc_eco
echo "xtc_eco:slack:setup/func/slow_1p08V_125C  listed" > "$work/pending"
expect pass setup --name xtc_eco
# and so does one that the flow's own key lists, but not the other kind's key
echo "route_setup  listed" > "$work/pending"
expect pass setup
echo "route_hold  listed" > "$work/pending"
expect fail setup
: > "$work/pending"
# in rounds, the last round is judged
{ echo "round 1 edits: 3 cells"; echo "$clean" | sed 's/slow max worst slack 0.010/slow max worst slack -0.200/'
  echo "round 2 edits: 1 cells"; echo "$clean"; } > "$work/rounds"
expect pass rounds
{ echo "round 1 edits: 3 cells"; echo "$clean"
  echo "round 2 edits: 1 cells"; echo "$clean" | sed 's/slow max worst slack 0.010/slow max worst slack -0.200/'; } > "$work/rounds_late"
expect fail rounds_late
{ echo "round 1 edits: 3 cells"; echo "$clean"; echo "round 2 edits: 1 cells"; echo "$clean" | grep -v "fast min"; } > "$work/rounds_short"
expect fail rounds_short
echo "$clean" | grep -v "fast min" > "$work/short"
expect fail short
expect fail missing

echo "check_route_fails: $passed passed, $failed failed"
[ $failed -eq 0 ]
