#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
place_route=${XTC_PLACE_ROUTE:?XTC_PLACE_ROUTE must hold the place-and-route command of tools/tools.mk}
signoff_dir=${XTC_WORST_SIGNOFF:-build/signoff/xtc}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$signoff_dir/layout/final.def" ]; then
  echo "FAIL $signoff_dir/layout/final.def not found: run sign-off's timing checks first"
  echo "0 passed, 1 failed"
  exit 1
fi

expect() {
  local name=$1 status=$2 line=$3 script=$4 folder=$5
  XTC_WORST_SIGNOFF=$folder XTC_WORST_OUT=$work/$name XTC_WORST_MODE=func XTC_WORST_CORNER=slow \
    $place_route "$script" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "WORST PATHS|rror" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^WORST PATHS DONE func_slow" scripts/worst_paths.tcl "$signoff_dir"

# the walk group under a prefix that no register has
sed 's/endpoints u_scheduler\./endpoints u_walker./' scripts/worst_paths.tcl >"$work/no_endpoint.tcl"
expect no_endpoint 1 "^WORST PATHS FAIL func_slow: no endpoint starts with u_walker\." "$work/no_endpoint.tcl" "$signoff_dir"

# the hub input group from scan_en, which the functional mode holds at 0
sed 's/port_list input {raw_\* cor_ready}/port_list input scan_en/' scripts/worst_paths.tcl >"$work/no_path.tcl"
expect no_path 1 "^WORST PATHS FAIL func_slow: group hub_inputs selects no path" "$work/no_path.tcl" "$signoff_dir"

mkdir -p "$work/no_parasitics"
ln -s "$(realpath "$signoff_dir/layout")" "$work/no_parasitics/layout"
expect missing_parasitics 1 "^WORST PATHS FAIL func_slow: .*slow_1p08V_125C\.spef not found" scripts/worst_paths.tcl "$work/no_parasitics"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
