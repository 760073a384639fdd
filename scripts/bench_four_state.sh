#!/usr/bin/env bash
# Every bench run in the four-state simulator, then reset_min from random two-state starts
set -euo pipefail

work=${BENCH_DIR:-build/verif/bench}
seeds=${BENCH_SEEDS:-16}
design_json=${BENCH_DESIGN:-design.json}
design=("$@")

fail() {
    echo "bench_four_state: $*" >&2
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[[ "$seeds" =~ ^[0-9]+$ ]] || fail "BENCH_SEEDS must be a number, not '$seeds'"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tests/xcheck/sg13g2_slgcp_1.v
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Sources, defines, runs and clock period from the design JSON (BENCH_DESIGN, design.json by default)
# Files given on the command line replace the design's and the bench's own, in that order.
# Kit paths are expanded, and a model that the list above already has is not read twice.
[ -f "$design_json" ] || fail "missing $design_json"
settings=$(DESIGN_JSON="$design_json" python3 - <<'EOF'
import json
import os
design = json.load(open(os.environ["DESIGN_JSON"]))
bench = design["bench"]
print("top", bench["top"])
print("dut", design["top"])
print("period", design["clocks"][0]["period_ns"])
for name in design["files"] + bench["files"]:
    print("file", os.path.expandvars(name))
for name, value in bench.get("defines", {}).items():
    print("define %s=%s" % (name, value))
for args in bench["plusargs"]:
    print("run", args)
EOF
) || fail "$design_json could not be read"

top=$(awk '$1 == "top" { print $2 }' <<< "$settings")
dut=$(awk '$1 == "dut" { print $2 }' <<< "$settings")
period=$(awk '$1 == "period" { print $2 }' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$settings")
mapfile -t defines < <(sed -n 's/^define //p' <<< "$settings")
if [ ${#design[@]} -eq 0 ]; then
    while read -r file; do
        case " ${models[*]} " in
            *" $file "*) ;;
            *) design+=("$file") ;;
        esac
    done < <(sed -n 's/^file //p' <<< "$settings")
fi
[ -n "$top" ] && [ -n "$dut" ] && [ -n "$period" ] || fail "$design_json gives no bench top, design top or clock period"
[ ${#runs[@]} -gt 0 ] || fail "$design_json lists no bench runs"
for file in "${models[@]}" "${design[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done

reset_args=
for args in "${runs[@]}"; do
    case " $args " in
        *" +test=reset_min "*) reset_args=$args ;;
    esac
done
[ -n "$reset_args" ] || fail "$design_json has no +test=reset_min run"

rm -rf "$work"
mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    for define in "${defines[@]}"; do
        echo "+define+$define"
    done
    printf '%s\n' "${models[@]}" "${design[@]}"
} > "$work/files.f"

# One run
# A run passes when the simulator exits with 0, no assertion fails, the simulator reports no
# error and the bench's last line is BENCH PASS. The bench can't see the design's assertions,
# so its own verdict is never taken alone.
passed=0
failed=0
run_bench() {
    local name=$1 args=$2 start=$3 label=$4
    local status=0 exit_status assertions errors last
    timeout 600 make --no-print-directory -f tools/bench_sim.mk bench_sim BENCH_DIR="$work" BENCH_NAME="$name" \
        BENCH_TOP="$top" BENCH_DUT="$dut" BENCH_ARGS="$args +period_ns=$period" BENCH_START="$start" || status=$?
    if [ "$status" -eq 124 ]; then
        echo "FAIL $label: timed out after 600 s"
        failed=$((failed + 1))
        return
    fi
    exit_status=$(cat "$work/$name.status" 2>/dev/null || true)
    assertions=$(cat "$work/$name.assertions" 2>/dev/null || true)
    errors=$(cat "$work/$name.errors" 2>/dev/null || true)
    if [ "$status" -ne 0 ] || ! [[ "$exit_status" =~ ^[0-9]+$ && "$assertions" =~ ^[0-9]+$ && "$errors" =~ ^[0-9]+$ ]]; then
        echo "FAIL $label: the run left no exit status or counts (make exited with $status), see $work/$name.log"
        failed=$((failed + 1))
        return
    fi
    last=$(tail -n 1 "$work/$name.log" 2>/dev/null || true)
    if [ "$exit_status" -eq 0 ] && [ "$assertions" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E '^(BENCH FAIL|ERROR run )' "$work/$name.log"; then
        echo "PASS $label"
        passed=$((passed + 1))
    else
        echo "FAIL $label: exit $exit_status, $assertions failed assertions, $errors simulator errors, last line '$last'"
        grep -E '^(ERROR|FATAL)' "$work/$name.log" | head -6 || true
        failed=$((failed + 1))
    fi
}

for args in "${runs[@]}"; do
    test=$(sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p' <<< "$args")
    [ -n "$test" ] || fail "no +test name in the run '$args'"
    run_bench "$test" "$args" "" "$test, four-state"
done
for ((seed = 1; seed <= seeds; seed++)); do
    run_bench "reset_min_random_$seed" "$reset_args" "$seed" "reset_min, random start $seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
