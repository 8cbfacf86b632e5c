#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
place_route=${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}
build=${XTC_BUILD:-build/flow}
floorplan=$build/1_floorplan.odb
placed=$build/2_place.odb
tree=$build/3_cts.odb
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for database in "$floorplan" "$placed" "$tree"; do
  if [ ! -f "$database" ]; then
    echo "FAIL $database not found: run the floorplan, placement and tree stages first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mutate() {
  MUTATE_IN=$1 MUTATE_OUT=$work/$2.odb MUTATE_KIND=$2 $place_route tests/floorplan_mutate.tcl >"$work/mutate_$2.log" 2>&1
}

expect() {
  local name=$1 stage=$2 status=$3 line=$4 database=$5
  XTC_CHECK_DB=$database XTC_CHECK_STAGE=$stage $place_route scripts/check_floorplan.tcl >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "PASS|FAIL|WARN|rror" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# intact databases
expect floorplan_intact floorplan 0 "^CHECK PASS" "$floorplan"
expect placement_intact place 0 "^CHECK PASS" "$placed"
expect tree_intact cts 0 "^CHECK PASS" "$tree"

# bad copies
for kind in pin macro strap metal4_strap metal2_strap padding; do
  mutate "$floorplan" $kind
done
mutate "$tree" chain
mutate "$placed" spare

expect moved_pin floorplan 1 "^pins +FAIL .*south pin 0 is raw_data\[1\], expected raw_data\[0\]" "$work/pin.odb"
expect flipped_macro floorplan 1 "^macros +FAIL .* is R0, not MX" "$work/macro.odb"
expect strap_on_reserved_track floorplan 1 "^reserved +FAIL .*Metal5 shape of VDD" "$work/strap.odb"
expect metal4_strap floorplan 1 "^grid +FAIL .*Metal4 strap of VDD" "$work/metal4_strap.odb"
expect metal2_strap floorplan 1 "^grid +FAIL .*Metal2 strap of VSS" "$work/metal2_strap.odb"
expect abutting_padded_cells place 1 "^padding +FAIL .* 1 abutting" "$work/padding.odb"
expect missing_spares place 1 "^spares +FAIL .*cells farther than 210 um from a group" "$work/spare.odb"
expect broken_chain cts 1 "^scan chains +FAIL .*chain 0 stops after 0 flops" "$work/chain.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
