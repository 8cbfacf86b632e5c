#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=${XTC_CHECK_DIR:-build/checks}/lanes3_bench_fails
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/lanes3_bench.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "^lanes3:|LANES3" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# a copy of the RTL with one line changed
mutate() {
  local name=$1 file=$2 pattern=$3
  mkdir -p "$work/$name.rtl"
  cp rtl/*.sv "$work/$name.rtl/"
  sed -i "$pattern" "$work/$name.rtl/$file"
  cmp -s "rtl/$file" "$work/$name.rtl/$file" && echo "     $name: the line to change was not found in rtl/$file"
}

expect intact 0 "^LANES3 PASS"

# the release acts only in the second cycle of a stopped walk
mutate release_once xtc_out_seq.sv 's/walk_blocked_delay\[0\] && walk_blocked_delay\[1\] && !awaited_valid/walk_blocked_delay[0] \&\& !walk_blocked_delay[1] \&\& !awaited_valid/'
expect release_once 1 "BENCH FAIL .*watchdog" --rtl "$work/release_once.rtl"

# the stopped walk is never reported
mutate never_blocked xtc_scheduler.sv 's/walk_blocked <= walk_active & row_ready & ~credits_ok & (in_flight == 4.d0);/walk_blocked <= 1'"'"'b0;/'
expect never_blocked 1 "BENCH FAIL .*watchdog" --rtl "$work/never_blocked.rtl"

# stale heads are never dropped, so the late result of a released channel blocks its FIFO
mutate never_stale xtc_out_seq.sv 's/stale\[f\] = head_valid\[f\] && (window_offset\[2\] || (window_offset == 3.d0 && head_entry\[f\]\[69:64\] < expected_k\[f\]));/stale[f] = 1'"'"'b0;/'
expect never_stale 1 "BENCH FAIL .*watchdog" --rtl "$work/never_stale.rtl"

# one RTL file missing
mkdir -p "$work/missing.rtl"
cp rtl/*.sv "$work/missing.rtl/"
rm "$work/missing.rtl/xtc_out_seq.sv"
expect missing_rtl 1 "^lanes3: source .*xtc_out_seq.sv not found" --rtl "$work/missing.rtl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
