#!/usr/bin/env bash
# ==========================================================================
# power_breakdown_negative.sh  power breakdown must fail bad run folders
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/power_breakdown_bad
build=build/checks/negative/power_breakdown
rm -rf "$build"
mkdir -p "$build"
breakdown="python3 scripts/power_breakdown.py --macro-mw fakeram_256x128=6.0 --scope esu_tb.dut.u_lane0"
failures=0

# Sound miniature run
# Its stage_edge bank loads in three of four cycles, so each failure below
# comes from its bad input alone.
if ! $breakdown "$cases/sound" --vcd "$cases/sound/workload.vcd" > "$build/sound.log" 2>&1 ||
   ! grep -qE '^u_input\.stage_edge +4 +0\.008 +clk +3 +75\.0$' "$build/sound.log"; then
  cat "$build/sound.log"
  echo "power_breakdown_negative: FAIL: the sound run was not measured as expected"
  failures=$((failures + 1))
fi

expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local status=0
  $breakdown "$@" > "$build/$name.log" 2>&1 || status=$?
  grep '^power_breakdown' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "power_breakdown_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "power_breakdown_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  else
    echo "power_breakdown_negative: $name was caught"
  fi
}

# Bad inputs
expect_failure missing_figure 'lacks the figure clock_power_mw' "$cases/missing_figure"
expect_failure broken_line 'instances.tsv:5: cannot parse' "$cases/broken_line"
expect_failure no_instances 'cannot read .*instances.tsv' "$cases/no_instances"
expect_failure no_folder 'cannot read .*report.json' "$build/absent"
expect_failure no_clock 'has no clock clk' "$cases/sound" --vcd "$cases/no_clock.vcd"
expect_failure stated_missing 'counts 3.000 mW less' "$cases/sound" --macro-mw fakeram_256x128=9.0

[ "$failures" -eq 0 ] || exit 1
echo "power_breakdown_negative: PASS, every bad input was caught"
