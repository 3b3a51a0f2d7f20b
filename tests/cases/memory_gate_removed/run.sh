#!/usr/bin/env bash
# Two faults are patched into copies of the tree. With the scan_en gate taken
# out of the 256x128 wrapper, the scan hold
# run must fail on a header macro's ce_in in its traffic window. With the gate
# moved ahead of the test multiplexer, the traffic window must pass and the
# window over the memory test must fail. In both, every other run of the bench
# must still pass, and the unchanged tree must pass all of them.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/memory_gate_removed
work="${CASE_WORK:-build/verif-cases/memory_gate_removed}"
run_name='test=scan_hold,seed=5'
header_error='^ERROR .*memory enabled while scan_en is 1 .*u_bank[01]_hdr[0-3]\.u_ram ce_in is 1'
traffic_held='^cycle [0-9]+: 14 memory enable pins held at 0 on 100 clk edges$'
mbist_start='^cycle [0-9]+: scan_en asserted while the memory test runs$'
mbist_held='^cycle [0-9]+: 14 memory enable pins held at 0 on 100 clk edges of the memory test$'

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

    mkdir -p "$dir/tree"
    cp -r design.json rtl tb model signoff "$dir/tree/"
    if [ -n "$fault" ] && ! patch -d "$dir/tree" -p1 --quiet < "$fault"; then
        echo "$name: $fault does not apply"
        return
    fi

    (cd "$dir/tree" && signoff run signoff/fqs.toml -j 4 --only bench --out ../signoff) > "$dir/signoff.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|SIGNOFF) ' "$dir/signoff.log"
    runs=$(ls "$dir"/signoff/bench/run.*.log 2>/dev/null | wc -l)
    passed_runs=$(grep -l '^BENCH PASS' "$dir"/signoff/bench/run.*.log 2>/dev/null | wc -l)
    echo "$runs runs, $passed_runs passed, scan hold run: $log"
    grep -E '^(cycle [0-9]+: [0-9]+ memory|cycle [0-9]+: scan_en|ERROR|BENCH)' "$log" 2>/dev/null
}

# the line number of the first match in the scan hold log, 0 if none
first_line() {
    grep -n -E -m 1 "$1" "$log" 2>/dev/null | cut -d: -f1 | grep . || echo 0
}

bench_tree clean
if [ "$status" -eq 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 12 ] && grep -q '^BENCH PASS' "$log" \
    && [ "$(first_line "$traffic_held")" -gt 0 ] && [ "$(first_line "$mbist_held")" -gt 0 ]; then
    echo "clean: all runs pass, both windows checked"
else
    echo "clean: expected every run to pass with both windows checked"
    failed=1
fi

bench_tree gate_removed "$case_dir/ram_ce_ungated.patch"
error_line=$(first_line "$header_error")
if [ "$status" -ne 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] && grep -q '^BENCH FAIL' "$log" \
    && [ "$error_line" -gt 0 ] && [ "$(first_line "$traffic_held")" -eq 0 ] && [ "$(first_line "$mbist_start")" -eq 0 ]; then
    echo "gate_removed: scan hold fails in the traffic window"
else
    echo "gate_removed: expected the scan hold run alone to fail, on a header macro in the traffic window"
    failed=1
fi

bench_tree gate_before_mux "$case_dir/gate_before_mux.patch"
error_line=$(first_line "$header_error")
start_line=$(first_line "$mbist_start")
if [ "$status" -ne 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] && grep -q '^BENCH FAIL' "$log" \
    && [ "$(first_line "$traffic_held")" -gt 0 ] && [ "$start_line" -gt 0 ] && [ "$error_line" -gt "$start_line" ] \
    && [ "$(first_line "$mbist_held")" -eq 0 ]; then
    echo "gate_before_mux: scan hold fails in the memory test window"
else
    echo "gate_before_mux: expected the scan hold run alone to fail, on a header macro in the memory test window"
    failed=1
fi

if [ "$failed" -eq 0 ]; then
    echo "memory_gate_removed: 1 passed, 0 failed"
else
    echo "memory_gate_removed: 0 passed, 1 failed"
    exit 1
fi
