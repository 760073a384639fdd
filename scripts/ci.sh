#!/usr/bin/env bash
# Landing checks: bench and mutants, four-state bench, the flow at full size, equivalence, early sign-off, floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "CI: $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "CI: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "CI: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log"
    fi
}

# Reference model, and the short convergence studies with their flipped-sign runs
run_step model /usr/bin/python3 model/test_model.py
run_step study_short make -j 4 study_short

# Bench and mutants on the RTL
run_step bench signoff run signoff/gaibandha_cal.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# Every bench run in the four-state simulator, and reset_min from random starts
run_step bench_four_state make bench_four_state

# Own unit bench of the LMS loop latency, and its bad input
run_step lms_loop make lms_loop
run_step lms_loop_bad make lms_loop_bad

# Flow at full size, then the checks on what it built
run_step flow make ci_flow
run_step floorplan_rules make check_floorplan
run_step early signoff run signoff/gaibandha_cal.toml -j 8 --early build/gaibandha_cal/place/gaibandha_cal.def --out build/signoff/ci_early
run_step equivalence make equivalence_final LAST_STAGE=closure
run_step scan_shift make scan_shift LAST_STAGE=closure

echo "CI: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
