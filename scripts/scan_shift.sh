#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/scan_shift.sh NETLIST SCAN_SUMMARY" >&2
    exit 2
fi
netlist=$1
summary=$2
work=${SCAN_DIR:-build/verif/scan}

# A hardened partition's netlist, if the top instantiates one, and further sources such as a
# shell around another top
partition_netlist=${SCAN_PARTITION_NETLIST:-}
read -r -a extra_sources <<< "${SCAN_EXTRA_SOURCES:-}"

fail() {
    echo "scan_shift: $*" >&2
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
slow_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
models=(tests/xcheck/sg13g2_slgcp_1.v
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in tests/scan/scan_shift_tb.sv "${models[@]}" "$slow_lib" "${extra_sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -s "$netlist" ] || fail "missing netlist $netlist"
[ -z "$partition_netlist" ] || [ -s "$partition_netlist" ] || fail "missing partition netlist $partition_netlist"
[ -s "$summary" ] || fail "missing scan summary $summary"

# Chains of the summary
# Every line that starts with scan_chain must parse, and the chains must be numbered 0 to N - 1.
chains=$(awk '$1 == "scan_chains" { print $2 }' "$summary")
[[ "$chains" =~ ^[0-9]+$ ]] || fail "no scan_chains count in $summary"
flops=$(awk '$1 == "scan_flops" { print $2 }' "$summary")
[[ "$flops" =~ ^[0-9]+$ ]] || fail "no scan_flops count in $summary"
declare -A length domain
while read -r key index clock count rest; do
    [ "$key" = scan_chain ] || continue
    if ! [[ "$index" =~ ^[0-9]+$ && "$count" =~ ^[0-9]+$ && -n "$clock" && -z "$rest" ]]; then
        fail "unparsed line in $summary: $key $index $clock $count $rest"
    fi
    [ -z "${length[$index]:-}" ] || fail "chain $index is listed twice in $summary"
    length[$index]=$count
    domain[$index]=$clock
done < "$summary"
total=0
for ((chain = 0; chain < chains; chain++)); do
    [ -n "${length[$chain]:-}" ] || fail "chain $chain is missing from $summary"
    total=$((total + length[$chain]))
done
[ "${#length[@]}" -eq "$chains" ] || fail "$summary lists ${#length[@]} chains, and scan_chains says $chains"
[ "$total" -eq "$flops" ] || fail "the chains of $summary hold $total flops, and scan_flops says $flops"

# Chains of the netlist
ports_in=$(grep -E -m1 '^\s*input\s+\[[0-9]+:0\]\s+scan_in\s*;' "$netlist" | sed -E 's/.*\[([0-9]+):0\].*/\1/') \
    || fail "no scan_in port in $netlist"
ports_out=$(grep -E -m1 '^\s*output\s+\[[0-9]+:0\]\s+scan_out\s*;' "$netlist" | sed -E 's/.*\[([0-9]+):0\].*/\1/') \
    || fail "no scan_out port in $netlist"
[ $((ports_in + 1)) -eq "$chains" ] && [ $((ports_out + 1)) -eq "$chains" ] \
    || fail "$netlist has $((ports_in + 1)) scan inputs and $((ports_out + 1)) scan outputs for $chains chains"
scan_flops=$(grep -c -E '^\s*sg13g2_sdf[a-z0-9_]*\s' "$netlist" || true)
if [ -n "$partition_netlist" ]; then
    # The partition's flops count once for each of its instances in the top's netlist
    module=$(sed -n -E 's/^\s*module\s+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$partition_netlist" | head -1)
    [ -n "$module" ] || fail "no module in $partition_netlist"
    copies=$(grep -c -E "^\s*$module\s" "$netlist" || true)
    [ "$copies" -gt 0 ] || fail "$netlist has no instance of $module"
    partition_flops=$(grep -c -E '^\s*sg13g2_sdf[a-z0-9_]*\s' "$partition_netlist" || true)
    echo "scan_shift: $copies instances of $module with $partition_flops scan flops each"
    scan_flops=$((scan_flops + copies * partition_flops))
fi
[ "$scan_flops" -eq "$flops" ] || fail "$netlist has $scan_flops scan flops, and the chains hold $flops"

mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log" "$work/cells.v"

# Cell models
# The models are written from the slow Liberty. Liberty gives the clock gate no function, so
# it comes from our own model as in the reset check.
command -v yosys > /dev/null || fail "yosys is not on PATH"
TMPDIR=/tmp yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $slow_lib; write_verilog -noattr $work/cells.v" \
    || fail "cell models could not be written, see $work/cells.log"
if grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v"; then
    fail "the Liberty models now define sg13g2_slgcp_1, which clashes with tests/xcheck"
fi

{
    echo "+define+FUNCTIONAL"
    echo "+define+SCAN_PORTS=$chains"
    for ((chain = 0; chain < chains; chain++)); do
        echo "+chain$chain=${length[$chain]}"
    done
    printf '%s\n' "$work/cells.v" "$netlist" ${partition_netlist:+"$partition_netlist"} "${models[@]}" \
        "${extra_sources[@]}" tests/scan/scan_shift_tb.sv
} > "$work/files.f"

# Simulation
status=0
timeout 900 make --no-print-directory -f tools/scan_sim.mk scan_sim SCAN_DIR="$work" || status=$?
[ -f "$work/sim.log" ] || fail "the simulation wrote no log"

grep -E '^(scan_shift|ERROR|FATAL|Error|Fatal)' "$work/sim.log" | head -80 || true
if [ "$status" -eq 124 ]; then
    echo "FAIL: the simulation timed out, see $work/sim.log"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL: the simulation exited with $status, see $work/sim.log"
    exit 1
fi

# Every chain needs its own pass line
missing=0
for ((chain = 0; chain < chains; chain++)); do
    if ! grep -q -x "scan_shift: chain $chain of ${length[$chain]} flops: pass" "$work/sim.log"; then
        echo "FAIL: chain $chain (${domain[$chain]}, ${length[$chain]} flops) did not pass"
        missing=$((missing + 1))
    fi
done
if [ "$missing" -ne 0 ] || ! grep -q -x "scan_shift: all $chains chains shift their pattern" "$work/sim.log"; then
    echo "FAIL: scan shift, see $work/sim.log"
    exit 1
fi
echo "PASS: $chains chains of $flops flops shift with their summary lengths ($netlist)"
