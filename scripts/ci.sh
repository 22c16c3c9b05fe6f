#!/bin/bash
# runs each CI step, lists the result of each and ends on a pass/fail count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
    "model-test"
    "check-cases"
    "bench"
    "fourstate"
    "coverage"
    "mutants"
    "ci-flow"
    "early"
)

passed=0
failed=0
for step in "${steps[@]}"; do
    start=$SECONDS
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        tail -25 "build/ci/$step.log"
    fi
    printf '%-12s %s  %4d s\n' "$step" "$verdict" $((SECONDS - start))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
