#!/usr/bin/env bash
# ==========================================================================
# layout_measures_negative.sh  layout measures must fail a bad top
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case_dir=tests/cases/layout_measures_bad
build=build/checks/negative/layout_measures
rm -rf "$build"
mkdir -p "$build"
failures=0

# Top with a wide channel, too much SLVT, a wrong outline and a low start
status=0
python3 scripts/layout_measures.py --level esu --def "$case_dir/esu.def" --lef "$case_dir/esu_lane.lef" \
  > "$build/bad_top.log" 2>&1 || status=$?
cat "$build/bad_top.log"
for measure in 'aspect width:height' 'starting utilization' 'SLVT share' 'west channel'; do
  if ! grep -q "^$measure .*FAIL$" "$build/bad_top.log"; then
    echo "layout_measures_negative: FAIL: $measure was not failed"
    failures=$((failures + 1))
  fi
done
[ "$status" -ne 0 ] || { echo "layout_measures_negative: FAIL: the bad top passed"; failures=$((failures + 1)); }

# DEF cut off before its components end
head -n 12 "$case_dir/esu.def" > "$build/cut.def"
status=0
python3 scripts/layout_measures.py --level esu --def "$build/cut.def" --lef "$case_dir/esu_lane.lef" \
  > "$build/cut.log" 2>&1 || status=$?
cat "$build/cut.log"
if [ "$status" -eq 0 ] || ! grep -q 'cannot measure' "$build/cut.log"; then
  echo "layout_measures_negative: FAIL: the cut DEF was measured"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || exit 1
echo "layout_measures_negative: PASS, every bad measure was caught"
