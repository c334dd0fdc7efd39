#!/usr/bin/env bash
# Runs every CI check in turn, keeps going after a failure, and ends with
# one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

run_check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -20 "$log" | sed 's/^/      /'
    fi
}

# A verdict line must be present, or the check did not run
signoff_verdict() {
    local log=$1
    grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log" && ! grep -q "^FAIL " "$log"
}

function_checks() {
    make --no-print-directory signoff-function > build/ci/signoff-function.out 2>&1
    local status=$?
    cat build/ci/signoff-function.out
    [ $status -eq 0 ] && signoff_verdict build/ci/signoff-function.out
}

# The flow stages must not leave a constraint that matches nothing
placed_design() {
    make --no-print-directory place NUM_CORES="$NUM_CORES" || return 1
    if grep -hE "STA-0(36[0-9]|473)" build/flow/logs/*.log; then
        echo "a constraint matches nothing"
        return 1
    fi
}

early_checks() {
    make --no-print-directory early > build/ci/early.out 2>&1
    local status=$?
    cat build/ci/early.out
    [ $status -eq 0 ] && signoff_verdict build/ci/early.out
}

run_check model python3 model/test_model.py
run_check function function_checks
run_check placed-design placed_design
run_check floorplan make --no-print-directory check-floorplan
run_check floorplan-bad-input make --no-print-directory floorplan-test
run_check early early_checks

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
