#!/usr/bin/env bash
# ==========================================================================
# late_trace_negative.sh  late trace comparison must catch a late port
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Late copy with ring_out_valid one ring cycle late
build=build/late/trace_negative
tree=$build/tree
late=build/late/src
[ -f "$late/patched" ] || { echo "late_trace_negative: FAIL: no patched copy, run make late-src"; exit 1; }
rm -rf "$build"
mkdir -p "$tree"
cp -r "$late/rtl" "$late/models" "$tree"/
patch -s -d "$tree" -p1 --fuzz=0 < tests/cases/late_trace_ring_out_late.patch

# Comparison against the base RTL of this checkout
status=0
scripts/trace_compare.sh --reference . --candidate "$tree" --build "$build" > "$build/compare.log" 2>&1 || status=$?
cat "$build/compare.log"

if [ "$status" -eq 0 ]; then
  echo "late_trace_negative: FAIL: the late ring_out_valid was not caught"
  exit 1
fi
if ! grep -q '^  ring_out_valid ' "$build/compare.log"; then
  echo "late_trace_negative: FAIL: the comparison failed, but not at ring_out_valid"
  exit 1
fi
echo "late_trace_negative: PASS, the late ring_out_valid was caught"
