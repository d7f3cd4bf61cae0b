#!/usr/bin/env bash
# ==========================================================================
# frozen_compare_negative.sh  frozen layout check must fail bad inputs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

base=${1:?usage: frozen_compare_negative.sh ROUTED.def}
build=build/checks/negative/frozen_compare
rm -rf "$build"
mkdir -p "$build"
failures=0
compare="python3 scripts/frozen_compare.py --base $base"

# A layout against itself
if ! $compare --late "$base" > "$build/same.log" 2>&1; then
  cat "$build/same.log"
  echo "frozen_compare_negative: FAIL: a layout differs from itself"
  failures=$((failures + 1))
fi

# One lane moved by a site
awk '$1 == "-" && $2 == "u_lane1" && $6 == "(" { $7 = $7 + 54 } { print }' "$base" > "$build/lane_moved.def"
status=0
$compare --late "$build/lane_moved.def" > "$build/lane_moved.log" 2>&1 || status=$?
tail -n 3 "$build/lane_moved.log"
if [ "$status" -eq 0 ] || ! grep -q 'differs: u_lane1' "$build/lane_moved.log"; then
  echo "frozen_compare_negative: FAIL: a moved lane was not caught"
  failures=$((failures + 1))
fi

# One M7 supply strap left out
awk '!done && / NEW M7 .* STRIPE / { done = 1; next } { print }' "$base" > "$build/strap_lost.def"
status=0
$compare --late "$build/strap_lost.def" > "$build/strap_lost.log" 2>&1 || status=$?
tail -n 3 "$build/strap_lost.log"
if [ "$status" -eq 0 ] || ! grep -q 'wires lost' "$build/strap_lost.log"; then
  echo "frozen_compare_negative: FAIL: a lost strap was not caught"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || exit 1
echo "frozen_compare_negative: PASS, every bad input was caught"
