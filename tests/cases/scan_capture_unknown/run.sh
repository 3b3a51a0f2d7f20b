#!/usr/bin/env bash
# The second stage of u_apb.u_sync_evicting is taken out of chain 31 in a copy
# of the stitched netlist, as in release 1.2, where it was on no chain. The
# capture check must then fail, and only on u_apb.prdata_reg[2], which reads
# that stage through the STATUS select. The netlist and chain list come from
# FLOW_DIR, whose placement is brought up to date first.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/scan_capture_unknown
flow_dir="${FLOW_DIR:-build/flow}"
work="${CASE_WORK:-build/verif-cases/scan_capture_unknown}"
source_flop='u_apb.u_sync_evicting.sync_stage2$_DFF_P_'
capture_flop='u_apb.prdata_reg\[2\]$_DFFE_PP_'

# the stitch runs after global placement, where continuous integration stops
make --no-print-directory place FLOW_DIR="$flow_dir" > "$flow_dir/scan_capture_unknown_place.log" 2>&1
if [ ! -f "$flow_dir/scan_chains.txt" ] || [ ! -f "$flow_dir/scan_stitch.v" ]; then
    echo "scan_capture_unknown: no stitched layout in $flow_dir"
    echo "scan_capture_unknown: 0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

if ! python3 "$case_dir/unchain.py" --netlist "$flow_dir/scan_stitch.v" --chains "$flow_dir/scan_chains.txt" \
    --flop "$source_flop" --out-netlist "$work/scan_stitch.v" --out-chains "$work/scan_chains.txt"; then
    echo "scan_capture_unknown: 0 passed, 1 failed"
    exit 1
fi

make --no-print-directory -o place scan-capture FLOW_DIR="$flow_dir" SCAN_NETLIST="$work/scan_stitch.v" \
    SCAN_CHAINS="$work/scan_chains.txt" CAPTURE_WORK="$work/capture"
status=$?
log="$work/capture/capture.log"

unknown=$(grep -c '^UNKNOWN ' "$log" 2>/dev/null)
elsewhere=$(grep '^UNKNOWN ' "$log" 2>/dev/null | grep -v -c -F " chain 31 position ")
others=$(grep '^UNKNOWN ' "$log" 2>/dev/null | awk '{ print $8 }' | grep -v -c -x -F "$capture_flop:")
if [ "$status" -ne 0 ] && [ "${unknown:-0}" -gt 0 ] && [ "${elsewhere:-1}" -eq 0 ] && [ "${others:-1}" -eq 0 ] \
    && grep -q -x -F "OFF CHAIN held unknown: $source_flop" "$log" && grep -q '^CAPTURE FAIL: ' "$log"; then
    echo "scan_capture_unknown: 1 passed, 0 failed"
else
    echo "scan_capture_unknown: 0 passed, 1 failed"
    exit 1
fi
