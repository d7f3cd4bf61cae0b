#!/usr/bin/env bash
# ==========================================================================
# reset_x_negative.sh  reset X check must catch an unreset ready
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Bad copy of the RTL
build=build/reset_x/negative
tree=$build/tree
rm -rf "$build"
mkdir -p "$tree"
cp -r rtl models "$tree"/
patch -s -d "$tree" -p1 < tests/cases/reset_x_unreset_ingress.patch

# Four-state run of the bad copy
status=0
scripts/reset_x_check.sh --tree "$tree" --build "$build" > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"

if [ "$status" -eq 0 ]; then
  echo "reset_x_negative: FAIL: the unknown edge_ready was not caught"
  exit 1
fi
if ! grep -q 'edge_ready is x' "$build/check.log"; then
  echo "reset_x_negative: FAIL: the check failed, but not on edge_ready"
  exit 1
fi
echo "reset_x_negative: PASS, the unknown edge_ready was caught"
