#!/usr/bin/env bash
# In a copy of the derivative's tree, the resolve of a pick on subqueue 32,
# list 0, overwrites the head slot that an arrival takes in the same step. The
# directed run must then fail in its list 0 pass with a header that differs
# from the model, every other run must still pass, and the unchanged tree must
# pass all of them.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/sq64_bypass_resolve
work="${CASE_WORK:-build/verif-cases/sq64_bypass_resolve}"
run_name='test=directed'
list0_note='^cycle [0-9]+: pick behind a resolve that empties list 0'
list1_note='^cycle [0-9]+: pick behind a resolve that empties list 1'
model_error='^ERROR .*core outputs differ from the model: deq_hdr'

rm -rf "$work"
failed=0

# bench_tree NAME [FAULT]: sets status, runs, passed_runs and log for the tree
bench_tree() {
    local name=$1 fault=${2:-}
    local dir=$work/$name
    status=99
    runs=0
    passed_runs=0
    log=$dir/signoff/bench/run.$run_name.log
    echo "=== $name"

    mkdir -p "$dir"
    if ! make --no-print-directory sq64-tree SQ64_DIR="$dir"; then
        echo "$name: make sq64-tree failed"
        return
    fi
    if [ -n "$fault" ] && ! patch -d "$dir/tree" -p1 --quiet < "$fault"; then
        echo "$name: $fault does not apply"
        return
    fi

    signoff run signoff/fqs_sq64.toml -j 4 -D sq64="$dir" --only bench --out "$dir/signoff" > "$dir/signoff.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|SIGNOFF) ' "$dir/signoff.log"
    runs=$(ls "$dir"/signoff/bench/run.*.log 2>/dev/null | wc -l)
    passed_runs=$(grep -l '^BENCH PASS' "$dir"/signoff/bench/run.*.log 2>/dev/null | wc -l)
    echo "$runs runs, $passed_runs passed, directed run: $log"
    grep -E '^(cycle [0-9]+: pick behind|ERROR|BENCH)' "$log" 2>/dev/null
}

# the line number of the first match in the directed log, 0 if none
first_line() {
    grep -n -E -m 1 "$1" "$log" 2>/dev/null | cut -d: -f1 | grep . || echo 0
}

bench_tree clean
if [ "$status" -eq 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 12 ] && grep -q '^BENCH PASS' "$log" \
    && [ "$(first_line "$list0_note")" -gt 0 ] && [ "$(first_line "$list1_note")" -gt 0 ]; then
    echo "clean: all runs pass, both lists taken through the step"
else
    echo "clean: expected every run to pass with both list passes in the directed run"
    failed=1
fi

bench_tree resolve_over_bypass "$case_dir/resolve_over_bypass.patch"
list0_line=$(first_line "$list0_note")
error_line=$(first_line "$model_error")
if [ "$status" -ne 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] && grep -q '^BENCH FAIL' "$log" \
    && [ "$list0_line" -gt 0 ] && [ "$error_line" -gt "$list0_line" ] && [ "$(first_line "$list1_note")" -eq 0 ]; then
    echo "resolve_over_bypass: the directed run fails in its list 0 pass"
else
    echo "resolve_over_bypass: expected the directed run alone to fail, on a header in its list 0 pass"
    failed=1
fi

if [ "$failed" -eq 0 ]; then
    echo "sq64_bypass_resolve: 1 passed, 0 failed"
else
    echo "sq64_bypass_resolve: 0 passed, 1 failed"
    exit 1
fi
