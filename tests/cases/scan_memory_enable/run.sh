#!/usr/bin/env bash
# Release 2.0's final netlist drives the memory enables from scan flops, so the
# flush with the check of the memory enables in shift must fail on each of the
# 14 enable pins, while every chain still flushes without a mismatch.
set -uo pipefail
cd "$(dirname "$0")/../../.."
flow_dir="${FLOW_DIR:-build/flow}"
work="${CASE_WORK:-build/verif-cases/scan_memory_enable}"

if [ ! -f "$flow_dir/final.v" ] || [ ! -f "$flow_dir/scan_chains.txt" ]; then
    echo "scan_memory_enable: no final netlist or chain list in $flow_dir"
    echo "scan_memory_enable: 0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"

make --no-print-directory -o place scan-flush FLOW_DIR="$flow_dir" SCAN_NETLIST="$flow_dir/final.v" \
    SCAN_WORK="$work" SCAN_OPTIONS="--plusarg +memory_enables_off"
status=$?
log="$work/flush.log"

pins=$(grep -E '^ERROR at [0-9.]+ ns: memory enable u_(pool|link)\.[a-z0-9_]+\.u_ram (ce_in|ren_in|wen_in) is 1 in shift$' \
    "$log" 2>/dev/null | awk '{ print $7, $8 }' | sort -u | wc -l)
echo "enable pins at 1 in shift: $pins of 14"
if [ "$status" -ne 0 ] && [ "$pins" -eq 14 ] && grep -q '^SCAN FAIL: 0 mismatches, 14 memory enable failures in shift$' "$log"; then
    echo "scan_memory_enable: 1 passed, 0 failed"
else
    echo "scan_memory_enable: 0 passed, 1 failed"
    exit 1
fi
