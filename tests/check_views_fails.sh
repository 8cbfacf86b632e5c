#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
: "${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}"
handoff=${XTC_HANDOFF:-build/handoff}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$handoff/xtc.lef" ]; then
  echo "FAIL $handoff/xtc.lef not found: run make handoff first"
  echo "0 passed, 1 failed"
  exit 1
fi

# a copy of the folder whose files link to the hand-off's, with VIEW replaced
copy_with() {
  local name=$1 view=$2 kind=$3
  mkdir -p "$work/$name"
  for file in "$handoff"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$work/$name/$(basename "$file")"
  done
  rm "$work/$name/$view"
  if [ "$kind" != missing ]; then
    python3 tests/view_mutate.py "$kind" "$handoff/$view" "$work/$name/$view" || echo "     view_mutate $kind failed"
  fi
}

expect() {
  local name=$1 status=$2 line=$3 folder=$4
  shift 4
  python3 scripts/check_views.py --handoff "$folder" --work "$work/check_$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "PASS|FAIL" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^VIEWS PASS" "$handoff"

copy_with moved_pin xtc.lef moved_pin
expect moved_pin 1 "raw_data\[0\] Metal4 .* in the LEF has no such shape in the DEF" "$work/moved_pin" --corners slow

copy_with missing_pin xtc.lef missing_pin
expect missing_pin 1 "cor_valid is a port of the RTL and no pin of the LEF" "$work/missing_pin" --corners slow

copy_with blocked_channel xtc.lef blocked_channel
expect blocked_channel 1 "Metal4 is blocked over the whole block" "$work/blocked_channel" --corners slow

copy_with changed_arc xtc_slow.lib changed_arc
expect changed_arc 1 "setup raw_valid clk_core rise: view" "$work/changed_arc" --corners slow

copy_with unparsed_line xtc_slow.lib unparsed_line
expect unparsed_line 1 "^arcs slow +FAIL +cannot compare: .*xtc_slow.lib" "$work/unparsed_line" --corners slow

copy_with swapped_scan xtc_scan.csv swapped_scan
expect swapped_scan 1 "chain 0 position 5: .* not from position 4" "$work/swapped_scan" --corners slow

copy_with moved_spare xtc_spares.csv moved_spare
expect moved_spare 1 "^ +spare_000_[^ ]+ at .* in the list, .* in the DEF" "$work/moved_spare" --corners slow

copy_with marked_spare xtc_spares.csv marked_spare
expect marked_spare 1 "^ +spare_[^ ]+ is in use on made_up_net in the list and unused in the netlist" "$work/marked_spare" --corners slow

copy_with missing_view xtc_typ.lib missing
expect missing_view 1 "^arcs typ +FAIL +cannot compare" "$work/missing_view" --corners typ

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
