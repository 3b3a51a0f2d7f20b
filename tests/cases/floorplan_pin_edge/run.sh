#!/usr/bin/env bash
# enq_hdr[0] was moved from the west edge to the south edge of a scan-swapped
# floorplan, a second record plans the control area over its density ceiling,
# and a third plans a core smaller than release 1.2's. The floorplan check must
# fail on that pin alone with the first record, and on the pin and the one
# planning fault with the second and third. A fourth record sizes the
# derivative's core, and held to the sized outline and the derivative's die
# area the release floorplan must fail on each of its four outline faults.
# make_case.py writes the inputs from a flow folder.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/floorplan_pin_edge
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
lefs=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef
    "$lef_dir/fakeram_256x128.lef" "$lef_dir/fakeram_256x64.lef" "$lef_dir/fakeregfile_128x64.lef")
failed=0

options=()

expect_faults() {
  local record="$1" count="$2" output status
  shift 2
  output=$(python3 scripts/check_floorplan.py --def "$case_dir/fqs.def.gz" --record "$record" --flow flow --lef "${lefs[@]}" \
    "${options[@]}")
  status=$?
  echo "$output"
  local ok=1
  [ "$status" -eq 1 ] || ok=0
  [ "$(grep -c '^fault:' <<<"$output")" -eq "$count" ] || ok=0
  for pattern in "$@"; do
    grep -q "^fault: $pattern" <<<"$output" || ok=0
  done
  if [ "$ok" -eq 1 ]; then
    echo "floorplan_pin_edge: failed as expected with $record"
  else
    echo "floorplan_pin_edge: did not fail as expected with $record"
    failed=1
  fi
}

expect_faults "$case_dir/floorplan.rpt" 1 'pin enq_hdr\[0\] .* is not on the west edge'
expect_faults "$case_dir/floorplan_over.rpt" 2 'pin enq_hdr\[0\] .* is not on the west edge' \
    'control area planned at 65.0%, over the 60% ceiling'
expect_faults "$case_dir/floorplan_small.rpt" 2 'pin enq_hdr\[0\] .* is not on the west edge' \
    "the record plans a core of 151.200 x 226.800 um, not release 1.2's"
options=(--outline sized --die-area 41605 42445)
expect_faults "$case_dir/floorplan_sized.rpt" 5 'pin enq_hdr\[0\] .* is not on the west edge' \
    'die area 35,179 um2 outside 41,605 to 42,445 um2' 'die 153.468 x 229.230 um, not the sized 167.724 x 250.560 um' \
    'rows span .*, not the sized core' 'the record plans a core of 151.308 x 227.070 um, not the sized 165.564 x 248.400 um'
if [ "$failed" -eq 0 ]; then
  echo "floorplan_pin_edge: 4 passed, 0 failed"
else
  echo "floorplan_pin_edge: failed"
  exit 1
fi
