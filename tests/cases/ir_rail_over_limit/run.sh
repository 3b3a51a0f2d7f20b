#!/usr/bin/env bash
# The VDD file of the empty-rail case drops 5.35 mV (0.76%). With a limit of
# 0.70% on VDD the map is drawn and the run must fail on the limit, and with
# 0.77% it must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
source_dir=tests/cases/ir_map_empty_rail
work=build/verif-cases/ir_rail_over_limit

rm -rf "$work"
mkdir -p "$work"
over=$(python3 scripts/ir_map.py --dir "$source_dir" --rail VDD=0.7 --supply 0.7 \
    --out "$work/over_{rail}.png" --run ir_rail_over_limit --limit VDD=0.70)
over_status=$?
echo "$over"
within=$(python3 scripts/ir_map.py --dir "$source_dir" --rail VDD=0.7 --supply 0.7 \
    --out "$work/within_{rail}.png" --run ir_rail_over_limit --limit VDD=0.77)
within_status=$?
echo "$within"

if [ "$over_status" -eq 1 ] && grep -q '^ir_map: VDD: 0.76% is over the limit of 0.7%$' <<<"$over" \
    && grep -q '^ir_map: FAIL, VDD over the limit$' <<<"$over" && [ -s "$work/over_VDD.png" ] \
    && [ "$within_status" -eq 0 ] && grep -q '^ir_map: PASS, 1 maps, within VDD=0.77$' <<<"$within"; then
    echo "ir_rail_over_limit: 1 passed, 0 failed"
else
    echo "ir_rail_over_limit: 0 passed, 1 failed"
    exit 1
fi
