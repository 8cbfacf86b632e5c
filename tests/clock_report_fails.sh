#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
place_route=${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}
build=${XTC_BUILD:-build/flow}
sdc=${XTC_SDC:-constraints/flow.sdc}
tree=$build/3_cts.odb
placed=$build/2_place.odb
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for database in "$tree" "$placed"; do
  if [ ! -f "$database" ]; then
    echo "FAIL $database not found: run the placement and clock tree stages first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

expect() {
  local name=$1 status=$2 line=$3 database=$4 constraints=$5
  XTC_CLOCK_DB=$database XTC_SDC=$constraints $place_route scripts/clock_report.tcl >"$work/$name.log" 2>&1
  local got=$?
  if { [ "$status" = any ] || [ "$got" -eq "$status" ]; } && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "PASS|FAIL|rror" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# the built tree may miss a limit itself, so only a verdict is asked of it
expect intact any "^CLOCKS (PASS|FAIL)" "$tree" "$sdc"

MUTATE_IN=$tree MUTATE_OUT=$work/late_register.odb XTC_SDC=$sdc $place_route tests/clock_mutate.tcl \
  >"$work/mutate.log" 2>&1 || echo "     clock_mutate: $(tail -1 "$work/mutate.log")"
expect late_register 1 "^skew +FAIL +slow clk_core over all sinks" "$work/late_register.odb" "$sdc"
MUTATE_IN=$tree MUTATE_OUT=$work/late_sram.odb MUTATE_TARGET=sram XTC_SDC=$sdc $place_route tests/clock_mutate.tcl \
  >"$work/mutate_sram.log" 2>&1 || echo "     clock_mutate: $(tail -1 "$work/mutate_sram.log")"
expect late_sram 1 "^SRAM lead +FAIL +slow " "$work/late_sram.odb" "$sdc"
expect no_tree 1 "^tree +FAIL .*no tree is built" "$placed" "$sdc"

mkdir -p "$work/constraints"
find "$(dirname "$sdc")" -maxdepth 1 -type f -exec cp {} "$work/constraints/" \;
echo "set_max_transition -clock_path 0.1 [all_clocks]" >>"$work/constraints/$(basename "$sdc")"
expect slew_limit 1 "^slew +FAIL +slow clk_core .* over 0.100" "$tree" "$work/constraints/$(basename "$sdc")"

mkdir -p "$work/nominal"
find "$(dirname "$sdc")" -maxdepth 1 -type f -exec cp {} "$work/nominal/" \;
sed -i '/set_timing_derate/d' "$work/nominal/"*
expect no_derate 1 "^derate +FAIL +slow clk_core .*1.000 times" "$tree" "$work/nominal/$(basename "$sdc")"

expect missing_database 1 "^database +FAIL .*not found" "$work/none.odb" "$sdc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
