#!/usr/bin/env bash
# Limits of 3 hold cells and 6 standard cells. The first layout has 4 hold
# cells, the second 8 standard cells other than the spare cells, taps and fill
# (6 function, 1 port delay and 1 hold), and the check must fail on each.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/cell_counts_over
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
lefs=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)

hold=$(python3 scripts/check_cells.py --def "$case_dir/hold_over.def" --lef "${lefs[@]}" --max-hold 3 --max-cells 6)
hold_status=$?
echo "$hold"
cells=$(python3 scripts/check_cells.py --def "$case_dir/cells_over.def" --lef "${lefs[@]}" --max-hold 3 --max-cells 6)
cells_status=$?
echo "$cells"

if [ "$hold_status" -eq 1 ] && grep -q '^check_cells: FAIL, 4 hold cells over 3$' <<<"$hold" \
    && [ "$cells_status" -eq 1 ] && grep -q '^check_cells: FAIL, 8 standard cells over 6$' <<<"$cells" \
    && grep -q '^check_cells: 6 function, 1 port delay, 1 hold, 2 spare, 2 tap, 3 fill, 0 macro$' <<<"$cells"; then
    echo "cell_counts_over: 1 passed, 0 failed"
else
    echo "cell_counts_over: 0 passed, 1 failed"
    exit 1
fi
