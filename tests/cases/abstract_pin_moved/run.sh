#!/usr/bin/env bash
# Two copies of release 1.2's abstract: in one, enq_hdr[0] is moved one M4
# track (48 nm) north, in the other the M6 obstruction ends one M6 track
# (64 nm) short of the top edge. The compare must pass the abstract against
# itself and fail on each copy, naming the pin or the layer, and it must fail
# on a third copy cut off inside a pin.
set -uo pipefail
cd "$(dirname "$0")/../../.."
reference=views/eco/fqs.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

sed '/^  PIN enq_hdr\[0\]$/,/^  END enq_hdr\[0\]$/ s/RECT  0 103\.488 0\.084 103\.512 ;/RECT  0 103.536 0.084 103.56 ;/' \
    "$reference" > "$work/pin_moved.lef"
sed '/^  OBS$/,/^  END$/ { /LAYER M6 ;/ { n; s/RECT  0 0 153\.468 229\.23 ;/RECT  0 0 153.468 229.166 ;/ } }' \
    "$reference" > "$work/obs_changed.lef"
head -n 187870 "$reference" > "$work/truncated.lef"
for copy in pin_moved obs_changed; do
  if cmp -s "$reference" "$work/$copy.lef"; then
    echo "abstract_pin_moved: the $copy copy came out unchanged"
    failed=1
  fi
done

output=$(python3 scripts/check_abstract.py --lef "$reference" --reference "$reference")
status=$?
echo "$output"
if [ "$status" -ne 0 ] || ! grep -q '^check_abstract: PASS' <<<"$output"; then
  echo "abstract_pin_moved: the abstract does not match itself"
  failed=1
fi

expect_fault() {
  local copy="$1" pattern="$2" output status
  output=$(python3 scripts/check_abstract.py --lef "$work/$copy.lef" --reference "$reference")
  status=$?
  echo "$output"
  if [ "$status" -eq 1 ] && [ "$(grep -c '^fault:' <<<"$output")" -eq 1 ] && grep -q "^fault: $pattern" <<<"$output" \
      && grep -q '^check_abstract: FAIL, 1 faults' <<<"$output"; then
    echo "abstract_pin_moved: $copy failed as expected"
  else
    echo "abstract_pin_moved: $copy did not fail as expected"
    failed=1
  fi
}

expect_fault pin_moved 'pin enq_hdr\[0\]: shapes M4 (0 103.536 0.084 103.56) here, M4 (0 103.488 0.084 103.512) in the reference'
expect_fault obs_changed 'obstruction on M6: (0 0 153.468 229.166) here, (0 0 153.468 229.23) in the reference'

output=$(python3 scripts/check_abstract.py --lef "$work/truncated.lef" --reference "$reference")
status=$?
echo "$output"
if [ "$status" -eq 1 ] && grep -q '^check_abstract: FAIL, cannot parse .*ends inside port' <<<"$output"; then
  echo "abstract_pin_moved: truncated failed as expected"
else
  echo "abstract_pin_moved: truncated did not fail as expected"
  failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "abstract_pin_moved: 1 passed, 0 failed"
else
  echo "abstract_pin_moved: 0 passed, 1 failed"
  exit 1
fi
