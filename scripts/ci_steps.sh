#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_steps.sh    run the landing checks and count them
# ------------------------------------------------------------------
# Each step runs to the end even after an earlier one failed, so one
# landing shows every miss. The last line counts passes and failures.
set -uo pipefail
log=build/ci
mkdir -p $log
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $log/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED ($((SECONDS - start)) s)"
        tail -n 25 $log/$name.log | sed 's/^/    /'
    fi
}

# Model and function
step model_tests       python3 -m pytest -q tests/test_model.py
step function          make ci-function
step grades            make check-grades
step function_1200mhz  make ci-function-1200mhz
step lag_bench         make lag-bench
step unit_benches      make unit-benches

# Flow through placement, with its gates
step place             make place
step landing_checks    make landing-checks
step landing_bad       make landing-checks-bad
step equivalence       make equivalence EQ_NETLIST=build/pnr/6_place.v
step early             make ci-early
step floorplan         make check-floorplan
step floorplan_bad     make check-floorplan-bad

# Own checks that need no routed design
step gated_share       make check-gated
step reset_x           make check-reset-x
step scan_shift        make check-scan
step checks_bad        make checks-bad

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
