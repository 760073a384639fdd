#!/usr/bin/env bash
# Scan chains of gaibandha_cal_x4 from the placement summaries of both levels
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tests/scan/x4_chains.sh PARTITION_SUMMARY TOP_SUMMARY COPIES" >&2
    exit 2
fi
partition_summary=$1
top_summary=$2
copies=$3

fail() {
    echo "x4_chains: $*" >&2
    exit 2
}

[ -s "$partition_summary" ] || fail "missing partition summary $partition_summary"
[ -s "$top_summary" ] || fail "missing top summary $top_summary"
[[ "$copies" =~ ^[1-9][0-9]*$ ]] || fail "COPIES must be a count, not '$copies'"

# Partition chains
# Each partition chain j runs from the top's scan_in[P c + j] through copy c to its
# scan_out[P c + j], so the top's first P x COPIES chains repeat the partition's lengths.
declare -A partition_length
while read -r key index clock count rest; do
    [ "$key" = scan_chain ] || continue
    [[ "$index" =~ ^[0-9]+$ && "$count" =~ ^[0-9]+$ && -n "$clock" && -z "$rest" ]] \
        || fail "unparsed line in $partition_summary: $key $index $clock $count $rest"
    [ -z "${partition_length[$index]:-}" ] || fail "chain $index is listed twice in $partition_summary"
    partition_length[$index]=$count
done < "$partition_summary"
partition_chains=$(awk '$1 == "scan_chains" { print $2 }' "$partition_summary")
partition_flops=$(awk '$1 == "scan_flops" { print $2 }' "$partition_summary")
[[ "$partition_chains" =~ ^[0-9]+$ && "$partition_flops" =~ ^[0-9]+$ ]] \
    || fail "no scan_chains or scan_flops count in $partition_summary"
[ "${#partition_length[@]}" -eq "$partition_chains" ] \
    || fail "$partition_summary lists ${#partition_length[@]} chains, and scan_chains says $partition_chains"
sum=0
for ((chain = 0; chain < partition_chains; chain++)); do
    [ -n "${partition_length[$chain]:-}" ] || fail "chain $chain is missing from $partition_summary"
    sum=$((sum + partition_length[$chain]))
done
[ "$sum" -eq "$partition_flops" ] || fail "the chains of $partition_summary hold $sum flops, and scan_flops says $partition_flops"

# Top chains
# The top stitches its own flops into the chains after the partitions'. The summary may give
# more words after the length (stripes), which are left out.
declare -A top_length top_clock
while read -r key index clock count rest; do
    [ "$key" = scan_chain ] || continue
    [[ "$index" =~ ^[0-9]+$ && "$count" =~ ^[0-9]+$ && -n "$clock" ]] \
        || fail "unparsed line in $top_summary: $key $index $clock $count $rest"
    [ -z "${top_length[$index]:-}" ] || fail "chain $index is listed twice in $top_summary"
    top_length[$index]=$count
    top_clock[$index]=$clock
done < "$top_summary"
[ "${#top_length[@]}" -gt 0 ] || fail "no scan_chain line in $top_summary"

through=$((partition_chains * copies))
chains=$through
while [ -n "${top_length[$chains]:-}" ]; do
    chains=$((chains + 1))
done
for index in "${!top_length[@]}"; do
    [ "$index" -lt "$chains" ] || fail "chain $index of $top_summary does not follow on from chain $((chains - 1))"
done

# Summary in the form of one level's
flops=0
for ((chain = 0; chain < chains; chain++)); do
    if [ "$chain" -lt "$through" ]; then
        length=$((partition_length[$((chain % partition_chains))] + ${top_length[$chain]:-0}))
        clock=core_clk
    else
        length=${top_length[$chain]}
        clock=${top_clock[$chain]}
    fi
    echo "scan_chain $chain $clock $length"
    flops=$((flops + length))
done
echo "scan_chains $chains"
echo "scan_flops $flops"
