#!/usr/bin/env bash
# Landing checks of the released level and of both levels of the four-channel derivative
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One step of a group: its output goes to its own log, and the group's results to the
# group's file, which the summary reads at the end.
run_step() {
    local group="$1"
    local name="$2"
    shift 2
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start))" >>"$log_dir/$group.results"
        echo "CI: $name passed in $((SECONDS - start)) s"
    else
        echo "FAIL $name $((SECONDS - start))" >>"$log_dir/$group.results"
        {
            echo "CI: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
            tail -25 "$log_dir/$name.log"
        } >>"$log_dir/$group.failures"
        echo "CI: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Released level
# Reference model, the short convergence studies with their flipped-sign runs, the bench with
# coverage and mutants, the four-state bench and the LMS loop bench, then release 1.3's bench
# on the patched RTL. The layout group below builds the flow at full size.
released_benches() {
    run_step released_benches model /usr/bin/python3 model/test_model.py
    run_step released_benches study_short make -j 4 study_short
    run_step released_benches bench signoff run signoff/gaibandha_cal.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench
    run_step released_benches bench_four_state make bench_four_state
    run_step released_benches lms_loop make lms_loop
    run_step released_benches lms_loop_bad make lms_loop_bad
    run_step released_benches bench_eco signoff run signoff/gaibandha_cal_eco.toml -j 4 \
        --only lock,design,bench --out build/signoff/ci_bench_eco
    run_step released_benches bench_four_state_eco make bench_four_state_eco
    run_step released_benches element_dead_zone_eco_bad make element_dead_zone_eco_bad
}

# The released level's flow at full size and the checks on what it built, then release 1.3:
# the patched RTL's synthesis, the ECO's change stage on this build's closure database, which
# the finish stage would not change, and its control reset stage, with the equivalence of the
# routed netlist.
released() {
    local eco=(DESIGN=gaibandha_cal_eco ECO_START_DB=build/gaibandha_cal/closure/gaibandha_cal.odb)
    run_step released released_netlist make released_netlist
    run_step released released_equal_bad make released_equal_bad
    run_step released flow make ci_flow
    run_step released floorplan_rules make check_floorplan
    run_step released early signoff run signoff/gaibandha_cal.toml -j 4 \
        --early build/gaibandha_cal/place/gaibandha_cal.def --out build/signoff/ci_early
    run_step released equivalence make equivalence_final LAST_STAGE=closure
    run_step released scan_shift make scan_shift LAST_STAGE=closure
    run_step released synth_eco make synth "${eco[@]}"
    run_step released change_eco make eco_change "${eco[@]}"
    run_step released control_eco make control "${eco[@]}"
    run_step released equivalence_eco make equivalence_eco LAST_STAGE=control "${eco[@]}"
    run_step released scan_shift_eco make scan_shift LAST_STAGE=control "${eco[@]}"
}

# Benches of the derivative
# The same bench at the four-channel top, and at the partition where it stands in that top,
# then the proofs of the mutants that no bench run can catch, at all three levels.
derivative_benches() {
    run_step benches bench_x4 signoff run signoff/gaibandha_cal_x4.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_x4
    run_step benches bench_cal_channel signoff run signoff/cal_channel.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_cal_channel
    run_step benches bench_four_state_x4 make bench_four_state_x4
    run_step benches element_dead_zone_bad make element_dead_zone_bad
    run_step benches reset_axil_hold_bad make reset_axil_hold_bad
    run_step benches lms_after_scan_bad make lms_after_scan_bad
    run_step benches mutant_proofs make mutant_proofs
    run_step benches mutant_proofs_bad make mutant_proofs_bad
}

# Layouts of the derivative
# The partition through the closure stage with its checks, then its views, which the top's
# flow places; the top through the closure stage with its checks, and the control reset stage
# on the top's closure database, whose synthesis already has the reset value, so that the
# stage's gates must leave it equal. Each level's query check is seen to fail on a netlist
# whose names don't match.
derivative_layouts() {
    local partition=(DESIGN=cal_channel VERIF_DIR=build/verif_cal_channel)
    local top=(DESIGN=gaibandha_cal_x4 VERIF_DIR=build/verif_gaibandha_cal_x4)
    run_step layouts flow_cal_channel make ci_flow "${partition[@]}"
    run_step layouts floorplan_rules_cal_channel make check_floorplan_level "${partition[@]}"
    run_step layouts floorplan_rules_bad_cal_channel make check_floorplan_level_bad "${partition[@]}"
    run_step layouts queries_bad_cal_channel make check_queries_bad "${partition[@]}"
    run_step layouts early_cal_channel signoff run signoff/cal_channel.toml -j 4 \
        --early build/cal_channel/place/cal_channel.def --out build/signoff/ci_early_cal_channel
    run_step layouts equivalence_cal_channel make equivalence_final LAST_STAGE=closure "${partition[@]}"
    run_step layouts views_cal_channel make views "${partition[@]}"
    run_step layouts model_arcs_cal_channel make check_model_arcs check_model_arcs_bad "${partition[@]}"
    run_step layouts flow_x4 make ci_flow "${top[@]}"
    run_step layouts floorplan_rules_x4 make check_floorplan_level "${top[@]}"
    run_step layouts floorplan_rules_bad_x4 make check_floorplan_level_bad "${top[@]}"
    run_step layouts queries_bad_x4 make check_queries_bad "${top[@]}"
    run_step layouts early_x4 signoff run signoff/gaibandha_cal_x4.toml -j 4 \
        --early build/gaibandha_cal_x4/place/gaibandha_cal_x4.def --out build/signoff/ci_early_x4
    run_step layouts equivalence_x4 make equivalence_final LAST_STAGE=closure "${top[@]}"
    run_step layouts control_x4 make control equivalence_final LAST_STAGE=control "${top[@]}" \
        CONTROL_START_DB=build/gaibandha_cal_x4/closure/gaibandha_cal_x4.odb
    run_step layouts scan_shift_x4 make scan_shift_x4 "${top[@]}" \
        X4_SCAN_TOP_NETLIST=build/verif_gaibandha_cal_x4/closure/gaibandha_cal_x4.v
}

start=$SECONDS
# The patched copy of the RTL is made once, ahead of the groups that read it.
make eco_source DESIGN=gaibandha_cal_eco > "$log_dir/eco_source.log" 2>&1 \
    || { echo "CI: the patched copy of the RTL could not be made"; cat "$log_dir/eco_source.log"; exit 1; }
released_benches &
released &
derivative_benches &
derivative_layouts &
wait

# Summary
passed=0
failed=0
failures=()
for group in released_benches released benches layouts; do
    results=$log_dir/$group.results
    if [ ! -s "$results" ]; then
        echo "CI: the $group group recorded no step"
        failed=$((failed + 1))
        failures+=("$group")
        continue
    fi
    while read -r verdict name seconds; do
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done <"$results"
    [ ! -s "$log_dir/$group.failures" ] || cat "$log_dir/$group.failures"
done
echo "CI: all steps took $((SECONDS - start)) s"
echo "CI: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
