#!/usr/bin/env bash
# The VSS voltage file is empty, and a second run reads a folder with no VSS
# file at all. The VDD map is drawn each time, and the run must fail on VSS.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/ir_map_empty_rail
work=build/verif-cases/ir_map_empty_rail

rm -rf "$work"
mkdir -p "$work/no_vss"
cp "$case_dir/VDD.voltage.csv" "$work/no_vss/"

passed=0
failed=0
for source in "$case_dir" "$work/no_vss"; do
    output=$(python3 scripts/ir_map.py --dir "$source" --rail VDD=0.7 VSS=0 --supply 0.7 \
        --out "$work/$(basename "$source")_{rail}.png" --run ir_map_empty_rail)
    status=$?
    echo "$output"
    if [ "$status" -eq 1 ] && grep -q '^ir_map: VDD: worst drop 5.35 mV (0.76% of 0.7 V) at (9.7, 9.7)' <<<"$output" \
        && grep -q -E '^ir_map: VSS: (no voltage file|.* is empty)' <<<"$output" \
        && grep -q '^ir_map: FAIL, no map of VSS$' <<<"$output" && [ -s "$work/$(basename "$source")_VDD.png" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ir_map_empty_rail: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
