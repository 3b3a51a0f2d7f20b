#!/usr/bin/env bash
# Each of the three repairs of release 2.1's RTL is taken back in a copy of
# the tree. The bench run that holds its case must then fail with the case's
# own message, and every other run must pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/repairs_reverted
work="${CASE_WORK:-build/verif-cases/repairs_reverted}"
failed=0

# revert NAME PATCH RUN MESSAGE
revert() {
    local name=$1 patch=$2 run=$3 message=$4
    local dir=$work/$name
    echo "=== $name"
    rm -rf "$dir"
    mkdir -p "$dir/tree"
    cp -r design.json rtl tb model signoff "$dir/tree/"
    if ! patch -d "$dir/tree" -p1 --quiet < "$case_dir/$patch"; then
        echo "$name: $patch does not apply"
        failed=1
        return
    fi
    (cd "$dir/tree" && signoff run signoff/fqs.toml -j 4 --only bench --out ../signoff) > "$dir/signoff.log" 2>&1
    local status=$?
    local logs=$dir/signoff/bench
    local log=$logs/run.$run.log
    local runs passed_runs
    runs=$(ls "$logs"/run.*.log 2>/dev/null | wc -l)
    passed_runs=$(grep -l '^BENCH PASS' "$logs"/run.*.log 2>/dev/null | wc -l)
    grep -m 3 -E '^(ERROR|BENCH FAIL)|failed|Assertion' "$log" 2>/dev/null
    if [ "$status" -ne 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] && grep -q '^BENCH FAIL\|Assertion failed\|assert' "$log" \
        && grep -q -E "$message" "$log"; then
        echo "$name: run $run fails on its case, the other 11 pass"
    else
        echo "$name: expected run $run alone to fail with '$message' ($runs runs, $passed_runs passed, exit $status)"
        failed=1
    fi
}

revert write_bank_free_count write_bank_free_count.patch test=directed \
    'read one bank: 42 arrivals dropped below the threshold'
revert tap_rising_edge tap_rising_edge.patch test=mbist \
    'tck stopped'
revert snapshot_ack_reset snapshot_ack_reset.patch test=resets \
    'fqs_apb|snap_data'

if [ "$failed" -eq 0 ]; then
    echo "repairs_reverted: 1 passed, 0 failed"
else
    echo "repairs_reverted: 0 passed, 1 failed"
    exit 1
fi
