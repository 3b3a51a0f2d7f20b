#!/usr/bin/env bash
# make_case.py writes four layouts. The spare check must pass on the whole one,
# fail on the distance alone without group g01, and fail on the one untied input
# and the one driving output of the other two.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/spare_distance
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if ! python3 "$case_dir/make_case.py" "$work"; then
  echo "spare_distance: 0 passed, 1 failed"
  exit 1
fi

expect() {
  local variant="$1" status_wanted="$2" faults_wanted="$3" line="$4" output status
  output=$(python3 scripts/check_spares.py --def "$work/$variant.def" \
      --lef "$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
  status=$?
  echo "$output"
  if [ "$status" -eq "$status_wanted" ] && [ "$(grep -c '^fault:' <<<"$output")" -eq "$faults_wanted" ] \
      && grep -qxF "$line" <<<"$output"; then
    echo "spare_distance: $variant as expected"
  else
    echo "spare_distance: $variant not as expected (exit $status)"
    failed=1
  fi
}

expect good 0 0 "check_spares: PASS, 0 faults"
expect no_group 1 1 "fault: 41 cells lie over 30 um from every group, the farthest u_logic.g0_15 at (61.16, 8.23), 45.22 um from g02"
expect untied 1 1 "fault: spare_g02_nand2/B is not tied by a tie cell of g02 (net n20)"
expect driving 1 1 "fault: spare_g03_xor2/Y drives net n40"

if [ "$failed" -eq 0 ]; then
  echo "spare_distance: 1 passed, 0 failed"
else
  echo "spare_distance: 0 passed, 1 failed"
  exit 1
fi
