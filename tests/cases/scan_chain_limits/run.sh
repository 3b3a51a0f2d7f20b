#!/usr/bin/env bash
# The chain list holds 33 chains, and chain 7 holds 401 flops, so the scan
# check must fail on exactly these two counts.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/scan_chain_limits

output=$(python3 scripts/check_scan.py --chains "$case_dir/scan_chains.txt")
status=$?
echo "$output"

faults=$(grep -c '^fault:' <<<"$output")
if [ "$status" -eq 1 ] && [ "$faults" -eq 2 ] && grep -q '^fault: 33 chains, over 32$' <<<"$output" \
    && grep -q '^fault: chain 7 holds 401 flops, over 400$' <<<"$output" \
    && grep -q '^check_scan: FAIL, 33 chains (limit 32), longest 401 flops (limit 400)' <<<"$output"; then
    echo "scan_chain_limits: 1 passed, 0 failed"
else
    echo "scan_chain_limits: 0 passed, 1 failed"
    exit 1
fi
