#!/usr/bin/env bash
# The compare of the link copy u_copy_evict is cut from the MBIST fail flag in a
# copy of the tree. The fault run must then fail at the turn of u_copy_evict,
# after the five macros before it have failed as expected, and every other run
# of the bench must still pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/mbist_single_fault
work=build/verif-cases/mbist_single_fault

rm -rf "$work"
mkdir -p "$work/tree"
cp -r design.json rtl tb model signoff "$work/tree/"
if ! patch -d "$work/tree" -p1 --quiet < "$case_dir/evict_compare.patch"; then
    echo "mbist_single_fault: the patch does not apply"
    echo "mbist_single_fault: 0 passed, 1 failed"
    exit 1
fi

output=$(cd "$work/tree" && signoff run signoff/fqs.toml --only bench --out ../signoff 2>&1)
status=$?
echo "$output"

logs=$work/signoff/bench
fault_log=$(ls "$logs"/run.test=mbist,mbist_fault=*.log 2>/dev/null | head -n 1)
runs=$(ls "$logs"/run.*.log 2>/dev/null | wc -l)
passed_runs=$(grep -l '^BENCH PASS' "$logs"/run.*.log 2>/dev/null | wc -l)
last_turn=$(grep -o 'MBIST run with a cell held at 0 in [a-z_0-9]*' "$fault_log" 2>/dev/null | tail -n 1)
failures=$(grep -c '^ERROR' "$fault_log" 2>/dev/null)

echo "fault run: ${fault_log:-missing}"
grep -E '^(cycle [0-9]+: MBIST run|ERROR|BENCH)' "$fault_log" 2>/dev/null
if [ "$status" -ne 0 ] && [ -n "$fault_log" ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] \
    && [ "$last_turn" = "MBIST run with a cell held at 0 in u_copy_evict" ] && [ "$failures" -eq 1 ] \
    && grep -q 'read 0101, expected 1101' "$fault_log"; then
    echo "mbist_single_fault: 1 passed, 0 failed"
else
    echo "mbist_single_fault: 0 passed, 1 failed"
    exit 1
fi
