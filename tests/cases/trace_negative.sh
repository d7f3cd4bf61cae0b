#!/usr/bin/env bash
# ==========================================================================
# trace_negative.sh  trace comparison must catch a late result_valid
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Bad copy of the RTL
build=build/trace/negative
tree=$build/tree
rm -rf "$build"
mkdir -p "$tree"
cp -r rtl models "$tree"/
patch -s -d "$tree" -p1 < tests/cases/trace_delayed_result_valid.patch

# Comparison against this checkout
status=0
scripts/trace_compare.sh --reference . --candidate "$tree" --build "$build" > "$build/compare.log" 2>&1 || status=$?
cat "$build/compare.log"

if [ "$status" -eq 0 ]; then
  echo "trace_negative: FAIL: the late result_valid was not caught"
  exit 1
fi
if ! grep -q '^  result_valid ' "$build/compare.log"; then
  echo "trace_negative: FAIL: the comparison failed, but not at result_valid"
  exit 1
fi
echo "trace_negative: PASS, the late result_valid was caught"
