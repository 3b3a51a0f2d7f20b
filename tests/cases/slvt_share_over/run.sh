#!/usr/bin/env bash
# Three of the ten logic cells are SLVT, so the share is 30% and the check must
# fail. Counted with the two taps and eight fill and decap cells, it would be
# 15% and pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/slvt_share_over
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"

output=$(python3 scripts/check_slvt.py --def "$case_dir/fqs.def" \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
status=$?
echo "$output"

if [ "$status" -eq 1 ] && grep -q '^check_slvt: FAIL, SLVT share 30.0% (limit 25%)$' <<<"$output" \
    && grep -q '^check_slvt: 10 standard cells (5 RVT, 2 LVT, 3 SLVT), 10 taps' <<<"$output"; then
    echo "slvt_share_over: 1 passed, 0 failed"
else
    echo "slvt_share_over: 0 passed, 1 failed"
    exit 1
fi
