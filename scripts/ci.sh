#!/bin/bash
# runs each CI step, lists the result of each and ends on a pass/fail count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

record() {
    local step=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        tail -25 "build/ci/$step.log"
    fi
    printf '%-12s %s  %4d s\n' "$step" "$verdict" "$seconds"
}

run_step() {
    local start=$SECONDS
    make --no-print-directory "$1" > "build/ci/$1.log" 2>&1
    record "$1" $? $((SECONDS - start))
}

# The flow through global placement takes most of the time and seven threads, so it runs beside the
# simulation steps.
flow_start=$SECONDS
make --no-print-directory ci-flow > build/ci/ci-flow.log 2>&1 &
flow_pid=$!

for step in model-test check-cases pin-table bench fourstate reset-sweep coverage mutants; do
    run_step "$step"
done

wait $flow_pid
record ci-flow $? $((SECONDS - flow_start))
run_step early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
