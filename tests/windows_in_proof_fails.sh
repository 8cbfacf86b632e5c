#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rtl=rtl/xtc_regs.sv
work=${XTC_CHECK_DIR:-build/checks}/windows_in_proof_fails
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/windows_in_proof.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -Eq "$line" "$work/$name.log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got)"
    grep -E "counter proof:|PASS|FAIL" "$work/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

expect intact 0 "^PROOF PASS" --rtl "$rtl"

# bit 13 of the register held at 0, as mutant 105 does
sed 's/windows_in <= windows_in + {31.d0, window_start_seen};/windows_in <= (windows_in + {31'"'"'d0, window_start_seen}) \& ~32'"'"'h2000;/' \
  "$rtl" >"$work/stuck_bit_13.sv"
cmp -s "$rtl" "$work/stuck_bit_13.sv" && echo "     stuck_bit_13: the counter update was not found in $rtl"
expect stuck_bit_13 1 "^PROOF FAIL .*step_in fails at step [0-9]+" --rtl "$work/stuck_bit_13.sv"

# EARLY_LAST wraps from 0xFFFF to 0 instead of stopping, as mutant 98 does
sed 's/counter\[index\] <= saturating_add(counter\[index\], increment\[index\]);/counter[index] <= index == EARLY_LAST ? counter[index] + 16'"'"'(increment[index]) : saturating_add(counter[index], increment[index]);/' \
  "$rtl" >"$work/early_last_wraps.sv"
cmp -s "$rtl" "$work/early_last_wraps.sv" && echo "     early_last_wraps: the counter update was not found in $rtl"
expect early_last_wraps 1 "^PROOF FAIL .*step_early_last fails at step [0-9]+" --rtl "$work/early_last_wraps.sv"

expect missing_rtl 1 "^PROOF FAIL .*none.sv not found" --rtl "$work/none.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
