#!/usr/bin/env bash
# ==========================================================================
# feed_points_negative.sh  feed point check must fail bad inputs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case_dir=tests/cases/feed_points_bad
build=build/checks/negative/feed_points
rm -rf "$build"
mkdir -p "$build"
failures=0
feed="python3 scripts/feed_points.py --first 22.68 --pitch 21.6"

# One VSS point moved off its strap
status=0
$feed --def "$case_dir/grid.def" --toml "$case_dir/esu.toml" --check > "$build/moved.log" 2>&1 || status=$?
cat "$build/moved.log"
if [ "$status" -eq 0 ] || ! grep -q 'differ' "$build/moved.log"; then
  echo "feed_points_negative: FAIL: a moved point was not caught"
  failures=$((failures + 1))
fi

# The same grid once written is matched
cp "$case_dir/esu.toml" "$build/written.toml"
$feed --def "$case_dir/grid.def" --toml "$build/written.toml" > "$build/write.log" 2>&1
if ! $feed --def "$case_dir/grid.def" --toml "$build/written.toml" --check > "$build/written.log" 2>&1; then
  cat "$build/written.log"
  echo "feed_points_negative: FAIL: freshly written points were not matched"
  failures=$((failures + 1))
fi

# A grid without M7 straps
grep -v ' M7 ' "$case_dir/grid.def" | sed 's/+ ROUTED M6/+ ROUTED M6/' > "$build/no_m7.def"
status=0
$feed --def "$build/no_m7.def" --toml "$build/written.toml" --check > "$build/no_m7.log" 2>&1 || status=$?
cat "$build/no_m7.log"
if [ "$status" -eq 0 ] || ! grep -q 'no upright M7' "$build/no_m7.log"; then
  echo "feed_points_negative: FAIL: a grid without M7 straps was accepted"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || exit 1
echo "feed_points_negative: PASS, every bad input was caught"
