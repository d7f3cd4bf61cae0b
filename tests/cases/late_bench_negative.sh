#!/usr/bin/env bash
# ==========================================================================
# late_bench_negative.sh  late bench cases must fail on bad RTL
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/late/negative
late=build/late/src
rm -rf "$build"
mkdir -p "$build"
[ -f "$late/patched" ] || { echo "late_bench_negative: FAIL: no patched copy, run make late-src"; exit 1; }

# Expects a failed run whose log holds a given line
# Arguments: log, pattern, what the pattern shows
expect_line() {
  if ! grep -qE "$2" "$1"; then
    echo "late_bench_negative: FAIL: $3 was not reported (${1#build/})"
    exit 1
  fi
  echo "caught: $3"
}

# The base RTL has no rule, so a node under 2T splits with every queue over
# 256 and its result differs from the model's
status=0
scripts/late_bench.sh --rtl . --bench "$late" --build "$build/base" --no-probe late_whole \
  > "$build/base.log" 2>&1 || status=$?
cat "$build/base.log"
[ "$status" -ne 0 ] || { echo "late_bench_negative: FAIL: late_whole passed on the base RTL"; exit 1; }
expect_line "$build/base/late_whole.log" '^CHECK late_whole_t8 FAIL' "a node split where the rule keeps it whole"

# Ties to the highest lane and flags set at 256, which only the probe sees
tree=$build/tree
mkdir -p "$tree"
cp -r "$late/rtl" "$late/models" "$tree"/
patch -s -d "$tree" -p1 --fuzz=0 < tests/cases/late_bad_choice.patch
status=0
scripts/late_bench.sh --rtl "$tree" --bench "$late" --build "$build/bad" late_ties late_exact_half \
  > "$build/bad.log" 2>&1 || status=$?
cat "$build/bad.log"
[ "$status" -ne 0 ] || { echo "late_bench_negative: FAIL: the bad lane choice passed"; exit 1; }
expect_line "$build/bad/late_ties.log" '^ERROR .* whole in lane [0-9], committed counts' "a tie given to the highest lane"
expect_line "$build/bad/late_exact_half.log" '^ERROR .* taken with flags 1111, the case built 0111' "a queue at 256 counted as over half full"
echo "late_bench_negative: PASS, the base RTL and the bad lane choice were caught"
