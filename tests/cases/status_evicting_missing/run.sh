#!/usr/bin/env bash
# Release 1.1's APB unit, which has no STATUS bit 2, is put back into a copy of
# the tree. Every bench run that reads STATUS with the pool at its threshold
# must then fail on bit 2, and the runs that never see it set must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/status_evicting_missing
work=build/verif-cases/status_evicting_missing

rm -rf "$work"
mkdir -p "$work/tree"
cp -r design.json rtl tb model signoff "$work/tree/"
if ! patch -d "$work/tree" -p1 --quiet < "$case_dir/no_evicting.patch"; then
    echo "status_evicting_missing: the patch does not apply"
    echo "status_evicting_missing: 0 passed, 1 failed"
    exit 1
fi

output=$(cd "$work/tree" && signoff run signoff/fqs.toml --only bench --out ../signoff 2>&1)
status=$?
echo "$output"

logs=$work/signoff/bench
expected="test=apb test=resets test=mbist test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4"
failed_runs=0
wrong=0
for run in $expected; do
    log=$logs/run.$run.log
    if grep -q '^BENCH FAIL' "$log" 2>/dev/null && grep -q 'EVICTING 0 where the model allows only 1' "$log"; then
        failed_runs=$((failed_runs + 1))
    else
        echo "run $run did not fail on STATUS bit 2"
        wrong=1
    fi
done
runs=$(ls "$logs"/run.*.log 2>/dev/null | wc -l)
passed_runs=$(grep -l '^BENCH PASS' "$logs"/run.*.log 2>/dev/null | wc -l)
other_errors=$(grep -h '^ERROR' "$logs"/run.*.log 2>/dev/null | grep -vc 'EVICTING 0 where the model allows only 1')

if [ "$status" -ne 0 ] && [ "$wrong" -eq 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 5 ] \
    && [ "$other_errors" -eq 0 ]; then
    echo "status_evicting_missing: 1 passed, 0 failed"
else
    echo "status_evicting_missing: 0 passed, 1 failed ($failed_runs of 7 expected runs failed, $passed_runs passed, $other_errors other errors)"
    exit 1
fi
