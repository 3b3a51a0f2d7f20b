#!/usr/bin/env bash
# Each patch puts a fault into a copy of the APB unit, or misuses the bench,
# around an APB reset. The resets run must then fail with the given message
# in the given check, and every other bench run must pass. It runs by hand,
# outside continuous integration, since its eight bench runs take about
# 8 minutes.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/apb_reset_config
work="${CASE_WORK:-build/verif-cases/apb_reset_config}"
failed=0

# probe NAME MESSAGE CHECK
probe() {
    local name=$1 message=$2 check=$3
    local dir=$work/$name
    echo "=== $name"
    rm -rf "$dir"
    mkdir -p "$dir/tree"
    cp -r design.json rtl tb model signoff "$dir/tree/"
    if ! patch -d "$dir/tree" -p1 --quiet < "$case_dir/$name.patch"; then
        echo "$name: the patch does not apply"
        failed=1
        return
    fi
    (cd "$dir/tree" && signoff run signoff/fqs.toml -j 4 --only bench --out ../signoff) > "$dir/signoff.log" 2>&1
    local status=$?
    local logs=$dir/signoff/bench
    local log=$logs/run.test=resets.log
    local runs passed_runs
    runs=$(ls "$logs"/run.*.log 2>/dev/null | wc -l)
    passed_runs=$(grep -l '^BENCH PASS' "$logs"/run.*.log 2>/dev/null | wc -l)
    grep -m 1 -A 1 '^ERROR' "$log" 2>/dev/null
    if [ "$status" -ne 0 ] && [ "$runs" -eq 12 ] && [ "$passed_runs" -eq 11 ] && grep -q '^BENCH FAIL' "$log" \
        && grep -m 1 '^ERROR' "$log" | grep -q -F "$message" \
        && grep -m 1 '^during: ' "$log" | grep -q -F "$check"; then
        echo "$name: the resets run fails in its check, the other 11 runs pass"
    else
        echo "$name: expected the resets run alone to fail with '$message' during '$check' ($runs runs, $passed_runs passed, exit $status)"
        failed=1
    fi
}

probe extra_wait_after_reset 'apb_pready low for more than 2 pclk cycles' \
    'THRESHOLD written in the first pclk cycle after presetn rises with the core in reset'
probe request_in_reset 'core outputs differ from the model' \
    'QUANTUM kept while presetn is low'
probe quantum_reset_kept 'core outputs differ from the model' \
    'QUANTUM kept while presetn is low and 64 taken after it rises'
probe early_write_unsent 'core outputs differ from the model' \
    'THRESHOLD written in the first pclk cycle after presetn rises'
probe early_write_lost 'core outputs differ from the model' \
    'THRESHOLD written in the first pclk cycle after presetn rises'
probe quantum_window_grants 'pick adds the quantum while it may still change' \
    'QUANTUM kept while presetn is low'
probe threshold_window_arrivals 'while the threshold may still change' \
    'THRESHOLD kept while presetn is low'
probe same_quantum_compared 'does not tell the quanta apart' \
    'QUANTUM kept while presetn is low'

if [ "$failed" -eq 0 ]; then
    echo "apb_reset_config: 1 passed, 0 failed"
else
    echo "apb_reset_config: 0 passed, 1 failed"
    exit 1
fi
