#!/usr/bin/env bash
# landing checks: each step runs, its result is counted, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  local report="$1"
  tail -n 1 "$report" | grep -E -q "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

signoff_only() {
  signoff run "${3:-signoff/fqs.toml}" --only "$1" > build/ci-signoff-$2.log 2>&1
  local status=$?
  tail -n 40 build/ci-signoff-$2.log
  [ $status -eq 0 ] && verdict build/ci-signoff-$2.log
}

signoff_early() {
  local config="${1:-signoff/fqs.toml}" flow="${2:-build/flow}" log="build/ci-signoff-early${3:+-$3}.log"
  signoff run "$config" --early "$flow/global_place.def" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && verdict "$log"
}

step "sign-off: lock, design, bench, coverage, mutants" signoff_only lock,design,bench,coverage,mutants function
step "flow through global placement" make ci-flow
step "equivalence of the placed netlist" make lec
step "sign-off: early, on the placed layout" signoff_early
step "floorplan check fails on a moved pin" tests/cases/floorplan_pin_edge/run.sh
step "four-state check of the control outputs" make xcheck
step "four-state check fails without the deq_valid reset" tests/cases/xcheck_deq_valid_reset/run.sh
step "SLVT check fails on a 30% share" tests/cases/slvt_share_over/run.sh
step "scan check fails on 33 chains and a 401-flop chain" tests/cases/scan_chain_limits/run.sh
step "IR map fails on a missing or empty rail" tests/cases/ir_map_empty_rail/run.sh
step "IR map fails on a rail over its limit" tests/cases/ir_rail_over_limit/run.sh
step "memory-test fault run fails on one memory's lost fail flag" tests/cases/mbist_single_fault/run.sh
step "bench fails without STATUS bit 2" tests/cases/status_evicting_missing/run.sh
step "bench fails with each repair of release 2.1's RTL taken back" tests/cases/repairs_reverted/run.sh
step "abstract check fails on a moved pin and a changed obstruction" tests/cases/abstract_pin_moved/run.sh
step "spare cell check fails with a group removed" tests/cases/spare_distance/run.sh
step "cell count check fails on too many hold or standard cells" tests/cases/cell_counts_over/run.sh
step "capture check fails on a synchronizer stage off its chain" tests/cases/scan_capture_unknown/run.sh
step "spare cell check fails on a used cell left out of the ECO's list" tests/cases/spare_used_unlisted/run.sh
step "scan hold run fails with a memory gate removed or ahead of the test multiplexer" tests/cases/memory_gate_removed/run.sh
step "fqs_sq64: patched copy" make sq64-tree
step "sign-off of fqs_sq64: lock, design, bench" signoff_only lock,design,bench sq64 signoff/fqs_sq64.toml
step "fqs_sq64: directed run fails with a pick resolve over an arrival's head slot" tests/cases/sq64_bypass_resolve/run.sh
step "fqs_sq64: flow through global placement" make sq64-ci-flow
step "fqs_sq64: equivalence of the placed netlist" make sq64-lec
step "sign-off of fqs_sq64: early, on the placed layout" signoff_early signoff/fqs_sq64.toml build/sq64/flow sq64
step "fqs_900: patched copy" make 900-tree
step "sign-off of fqs_900: lock, design, bench" signoff_only lock,design,bench v900 signoff/fqs_900.toml
step "fqs_900: flow through global placement" make 900-ci-flow
step "sign-off of fqs_900: early, on the placed layout" signoff_early signoff/fqs_900.toml build/900/flow v900

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
