#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
: "${XTC_SIMULATE:?XTC_SIMULATE must hold the simulator command of tools/tools.mk}"
: "${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}"
build=${XTC_BUILD:-build/flow}
database=$build/3_cts.odb
chains=$build/scan_chains.txt
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file not found: run the tree stage first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/scan_shift.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "scan shift:|PASS|FAIL" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^SCAN PASS" --db "$database" --chains "$chains"
netlist=$work/intact/scan_netlist.v

for kind in short_chain swap_inputs skip_lockup; do
  python3 tests/netlist_mutate.py $kind "$netlist" "$work/$kind.v" --chains "$chains" >"$work/mutate_$kind.log" 2>&1 \
    || echo "     $kind: $(tail -1 "$work/mutate_$kind.log")"
done

expect short_chain 1 "chain 3 shifts in [0-9]+ cycles, its list has" --netlist "$work/short_chain.v" --chains "$chains"
expect swap_inputs 1 "chain 0: [0-9]+ wrong bits" --netlist "$work/swap_inputs.v" --chains "$chains"
expect skip_lockup 1 "no lockup latch between" --netlist "$work/skip_lockup.v" --chains "$chains"
expect missing_chain_list 1 "chain list .* not found" --netlist "$netlist" --chains "$work/none.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
