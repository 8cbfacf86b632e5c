#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
place_route=${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}
build=${XTC_BUILD:-build/flow}
routed=$build/5_eco.odb
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$routed" ]; then
  echo "FAIL $routed not found: run the routing stage first"
  echo "0 passed, 1 failed"
  exit 1
fi

mutate() {
  MUTATE_IN=$routed MUTATE_OUT=$work/$1.odb MUTATE_KIND=$1 $place_route tests/rule_report_mutate.tcl >"$work/mutate_$1.log" 2>&1
}

expect() {
  local name=$1 status=$2 line=$3 database=$4
  XTC_RULES_DB=$database $place_route scripts/rule_report.tcl >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "PASS|FAIL|rror" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect routed 0 "^RULES PASS" "$routed"

for kind in padding reserved trunk; do
  mutate $kind
done

expect abutting_padded_cell 1 "^unpadded listed cells +FAIL +1 of" "$work/padding.odb"
expect wire_on_reserved_track 1 "^shapes on reserved tracks +FAIL +1 shapes" "$work/reserved.odb"
expect trunk_on_metal3 1 "^clock trunk off Metal4/Metal5 +FAIL" "$work/trunk.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
