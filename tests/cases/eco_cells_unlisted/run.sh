#!/usr/bin/env bash
# The register list leaves out u_apb.evicting, which the release lacks. The
# cone of the first synchronizer stage then ends at a register that is neither
# in the release nor in the list, and the cone extraction must stop on it
# instead of wiring the stage to a net that the database does not hold.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/verif-cases/eco_cells_unlisted
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"

rm -rf "$work"
mkdir -p "$work"
grep -v '^u_apb.evicting$' eco/registers.txt > "$work/registers.txt"

output=$(python3 scripts/eco_cells.py --netlist build/eco/synth.v --record build/eco/registers.txt \
    --released-record build/flow/registers.txt --registers "$work/registers.txt" \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lef_dir"/{fakeram_256x128,fakeram_256x64,fakeregfile_128x64}.lef \
    --out "$work/cells.tcl" 2>&1)
status=$?
echo "$output"

if [ "$status" -eq 1 ] && [ "$(grep -c "^eco_cells: " <<<"$output")" -eq 1 ] && [ ! -e "$work/cells.tcl" ] \
    && grep -q 'driven by u_apb.evicting\$_SDFF_PP0_, which the release lacks and the patch does not list' <<<"$output"; then
    echo "eco_cells_unlisted: 1 passed, 0 failed"
else
    echo "eco_cells_unlisted: 0 passed, 1 failed"
    exit 1
fi
