#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
: "${XTC_SIMULATE:?XTC_SIMULATE must hold the simulator command of tools/tools.mk}"
netlist=${XTC_NETLIST:-build/syn/xtc.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$netlist" ]; then
  echo "FAIL $netlist not found: run synthesis first"
  echo "0 passed, 1 failed"
  exit 1
fi

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/reset_x.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "reset x:|PASS|FAIL" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^RESET PASS" --netlist "$netlist"

python3 tests/netlist_mutate.py loose_register "$netlist" "$work/loose.v" --port cfg_bvalid >"$work/mutate.log" 2>&1 \
  || echo "     loose_register: $(tail -1 "$work/mutate.log")"
expect unreset_cfg_bvalid 1 "netlist: cfg_bvalid unknown in [0-9]+ samples" --only netlist --netlist "$work/loose.v"
expect missing_netlist 1 "netlist .* not found" --only netlist --netlist "$work/none.v"
expect missing_design 1 "design file .* not found" --only rtl --design "$work/none.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
