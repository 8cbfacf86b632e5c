#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
place_route=${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}
build=${XTC_BUILD:-build/flow}
placed=$build/2_place.odb
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$placed" ]; then
  echo "FAIL $placed not found: run the placement stage first"
  echo "0 passed, 1 failed"
  exit 1
fi

expect() {
  local name=$1 status=$2 line=$3 database=$4
  XTC_UTILIZATION_DB=$database $place_route scripts/utilization.tcl >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "utilization|PASS|FAIL|rror" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^UTILIZATION PASS" "$placed"
head -c 100000 "$placed" >"$work/damaged.odb"
expect damaged_database 1 "^UTILIZATION FAIL" "$work/damaged.odb"
expect missing_database 1 "not found" "$work/none.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
