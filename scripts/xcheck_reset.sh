#!/usr/bin/env bash
# Reset of gaibandha_cal or gaibandha_cal_x4 from an unknown state, on the RTL or on a netlist
set -euo pipefail

# --top gaibandha_cal_x4 selects the four-channel top and its 18 scan chains
netlist=0
top=gaibandha_cal
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=1 ;;
        --top) top=${2:-}; shift ;;
        *) break ;;
    esac
    shift
done
design=("$@")
work=${XCHECK_DIR:-build/checks/xcheck}
seed=${XCHECK_SEED:-1}

fail() {
    echo "xcheck_reset: $*" >&2
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
case $top in
    gaibandha_cal) defines=() ;;
    gaibandha_cal_x4) defines=(TOP=gaibandha_cal_x4 SCAN_CHAINS=18 ELEMENT_REMAINDER) ;;
    *) fail "unknown top '$top'" ;;
esac
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
slow_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
models=(tests/xcheck/sg13g2_slgcp_1.v
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in tests/xcheck/xcheck_tb.sv "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# Design sources
if [ ${#design[@]} -eq 0 ]; then
    [ "$netlist" -eq 0 ] || fail "--netlist needs the netlist file"
    design=(rtl/*.sv)
fi
for file in "${design[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done
label=${design[*]}
[ "$netlist" -eq 1 ] || [ ${#design[@]} -eq 1 ] || label="$(dirname "${design[0]}")"
[ "$top" = gaibandha_cal ] || label="$top, $label"

mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log" "$work/cells.v"

# Cell models
# A netlist runs on models written from the slow Liberty. Liberty gives the
# clock gate no function, so it comes from our own model as in the RTL.
if [ "$netlist" -eq 1 ]; then
    [ -f "$slow_lib" ] || fail "missing $slow_lib"
    command -v yosys > /dev/null || fail "yosys is not on PATH"
    TMPDIR=/tmp yosys -q -l "$work/cells.log" \
        -p "read_liberty -ignore_miss_func $slow_lib; write_verilog -noattr $work/cells.v" \
        || fail "cell models could not be written, see $work/cells.log"
    if grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v"; then
        fail "the Liberty models now define sg13g2_slgcp_1, which clashes with tests/xcheck"
    fi
    design=("$work/cells.v" "${design[@]}")
fi

{
    echo "+define+FUNCTIONAL"
    for define in "${defines[@]}"; do
        echo "+define+$define"
    done
    printf '%s\n' "${design[@]}" "${models[@]}"
    echo tests/xcheck/xcheck_tb.sv
} > "$work/files.f"

# Simulation
status=0
timeout 1200 make --no-print-directory -f tools/xcheck_sim.mk xcheck_sim \
    XCHECK_DIR="$work" XCHECK_SEED="$seed" || status=$?
[ -f "$work/sim.log" ] || fail "the simulation wrote no log"

grep -E '^(xcheck|ERROR|FATAL|Error|Fatal)' "$work/sim.log" | head -40 || true
if [ "$status" -eq 124 ]; then
    echo "FAIL: the simulation timed out, see $work/sim.log"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL: the simulation exited with $status, see $work/sim.log"
    exit 1
fi
if ! grep -q '^xcheck: no unknown control output' "$work/sim.log"; then
    echo "FAIL: the simulation ended without a result, see $work/sim.log"
    exit 1
fi
echo "PASS: no control output unknown after reset ($label)"
