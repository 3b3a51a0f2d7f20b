#!/usr/bin/env bash
# The layout of spare_distance in which spare_g03_xor2 drives a net stands for
# an ECO layout. The spare check must pass with a list of used cells that
# names it, and fail with a list that leaves it out.
set -uo pipefail
cd "$(dirname "$0")/../../.."
lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if ! python3 tests/cases/spare_distance/make_case.py "$work"; then
  echo "spare_used_unlisted: 0 passed, 1 failed"
  exit 1
fi
printf 'spare_g03_xor2 spare_g03 XOR2x1_ASAP7_75t_R gates n40\n' > "$work/listed.txt"
printf 'spare_g03_nand2 spare_g03 NAND2x1_ASAP7_75t_R gates n41\n' > "$work/omitted.txt"

expect() {
  local list="$1" status_wanted="$2" line="$3" output status
  output=$(python3 scripts/check_spares.py --def "$work/driving.def" --used "$work/$list.txt" \
      --lef "$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
  status=$?
  echo "$output"
  if [ "$status" -eq "$status_wanted" ] && grep -qxF "$line" <<<"$output"; then
    echo "spare_used_unlisted: $list as expected"
  else
    echo "spare_used_unlisted: $list not as expected (exit $status)"
    failed=1
  fi
}

expect listed 0 "check_spares: PASS, 0 faults"
expect omitted 1 "fault: spare_g03_xor2/Y drives net n40"

if [ "$failed" -eq 0 ]; then
  echo "spare_used_unlisted: 1 passed, 0 failed"
else
  echo "spare_used_unlisted: 0 passed, 1 failed"
  exit 1
fi
