#!/usr/bin/env bash
# The bench patch of release 1.2 is applied to the released RTL, which has no
# STATUS bit 2. Every run that reads STATUS with the pool at its threshold
# must then fail on bit 2, and the runs that never see it set must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/verif-cases/eco_bench_released_rtl

rm -rf "$work"
mkdir -p "$work"
if ! python3 scripts/eco_tree.py --tree "$work/tree" eco/bench.patch; then
    echo "eco_bench_released_rtl: the bench patch does not apply"
    echo "eco_bench_released_rtl: 0 passed, 1 failed"
    exit 1
fi
cp -r signoff "$work/tree/"
# the copy's design.json names its files from the project's root
sed -i "s#$work/tree/##g" "$work/tree/design.json"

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
    echo "eco_bench_released_rtl: 1 passed, 0 failed"
else
    echo "eco_bench_released_rtl: 0 passed, 1 failed ($failed_runs of 7 expected runs failed, $passed_runs passed, $other_errors other errors)"
    exit 1
fi
