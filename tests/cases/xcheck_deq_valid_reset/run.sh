#!/usr/bin/env bash
# The reset of the deq_valid flop is taken out of a copy of the tree, so the
# four-state check must fail on deq_valid in every seed.
set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/xcheck_deq_valid_reset
work=build/verif-cases/xcheck_deq_valid_reset

rm -rf "$work"
mkdir -p "$work/tree"
cp -r Makefile design.json rtl tb tools "$work/tree/"
if ! patch -d "$work/tree" -p1 --quiet < "$case_dir/deq_valid.patch"; then
    echo "xcheck_deq_valid_reset: the patch does not apply"
    echo "xcheck_deq_valid_reset: 0 passed, 1 failed"
    exit 1
fi

output=$(make -C "$work/tree" --no-print-directory xcheck VERIF_DIR=verif 2>&1)
status=$?
echo "$output"

failed_seeds=$(grep -c '^xcheck: seed [0-9]* failed' <<<"$output")
if [ "$status" -ne 0 ] && [ "$failed_seeds" -eq 3 ] && grep -q 'deq_valid is unknown' <<<"$output"; then
    echo "xcheck_deq_valid_reset: 1 passed, 0 failed"
else
    echo "xcheck_deq_valid_reset: 0 passed, 1 failed"
    exit 1
fi
