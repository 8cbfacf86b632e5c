#!/bin/bash
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
