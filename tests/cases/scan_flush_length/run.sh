#!/usr/bin/env bash
# Chain 1 is stated two flops longer than it was stitched, which keeps its
# inversion, so the flush must fail on chain 1 alone. The chain list and
# netlist come from FLOW_DIR, which must hold a placed, stitched layout.
set -uo pipefail
cd "$(dirname "$0")/../../.."
flow_dir="${FLOW_DIR:-build/flow}"
work=build/verif-cases/scan_flush_length

if [ ! -f "$flow_dir/scan_chains.txt" ] || [ ! -f "$flow_dir/detail_place.v" ]; then
    echo "scan_flush_length: no stitched layout in $flow_dir"
    echo "scan_flush_length: 0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
awk '$1 == "chain" && $2 == 1 { $4 += 2 } { print }' "$flow_dir/scan_chains.txt" > "$work/scan_chains.txt"

output=$(make --no-print-directory -o place scan-flush FLOW_DIR="$flow_dir" \
    SCAN_CHAINS="$work/scan_chains.txt" SCAN_WORK="$work/flush" 2>&1)
status=$?
echo "$output"

failed_chains=$(grep '^FAILED CHAIN' <<<"$output" | awk '{ print $3 }' | tr -d ':' | tr '\n' ' ')
if [ "$status" -ne 0 ] && [ "$failed_chains" = "1 " ]; then
    echo "scan_flush_length: 1 passed, 0 failed"
else
    echo "scan_flush_length: 0 passed, 1 failed"
    exit 1
fi
