#!/usr/bin/env bash
# enq_hdr[0] was moved from the west edge to the south edge of a scan-swapped
# floorplan, so the floorplan check must fail on exactly that pin.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/floorplan_pin_edge
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"

output=$(python3 scripts/check_floorplan.py \
    --def "$case_dir/fqs.def.gz" --record "$case_dir/floorplan.rpt" --flow flow \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
        "$lef_dir/fakeram_256x128.lef" "$lef_dir/fakeram_256x64.lef" "$lef_dir/fakeregfile_128x64.lef")
status=$?
echo "$output"

faults=$(grep -c '^fault:' <<<"$output")
if [ "$status" -eq 1 ] && [ "$faults" -eq 1 ] && grep -q '^fault: pin enq_hdr\[0\] .* is not on the west edge' <<<"$output"; then
    echo "floorplan_pin_edge: 1 passed, 0 failed"
else
    echo "floorplan_pin_edge: 0 passed, 1 failed"
    exit 1
fi
