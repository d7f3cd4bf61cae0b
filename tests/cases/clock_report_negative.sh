#!/usr/bin/env bash
# ==========================================================================
# clock_report_negative.sh  clock report must fail on bad inputs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: the clock report command, then the option pairs of a good run
# at one corner. Only the functional mode is read, because every case
# with constraints is about it.
[ $# -ge 2 ] || { echo "usage: $0 COMMAND ARGUMENTS"; exit 2; }
command=$1
build=build/checks/negative/clock_report
good_arguments=$(sed -E "s|-figures [^ ]+|-figures $build/figures|" <<< "$2 -modes func")
rm -rf "$build"
mkdir -p "$build"

failures=0
check_log() {
  local name=$1
  local pattern=$2
  local status=$3
  grep '^clock_report' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "clock_report_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "clock_report_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  else
    echo "clock_report_negative: $name was caught"
  fi
}

expect_failure() {
  local status=0
  CLOCK_REPORT_ARGS="$3" bash -c "$command" > "$build/$1.log" 2>&1 || status=$?
  check_log "$1" "$2" "$status"
}

patched_sdc() {
  mkdir -p "$build/$1/constraints"
  cp constraints/esu.func.sdc "$build/$1/constraints/"
  # A case that no longer applies to the constraints cannot run, and fails.
  patch -s -d "$build/$1" -p1 < "$2" >&2 || {
    echo "$(basename "$0" .sh): FAIL: $2 does not apply to constraints/esu.func.sdc" >&2
    return 1
  }
  echo "$build/$1/constraints/esu.func.sdc"
}

with_sdc() {
  sed -E "s|-func_sdc [^ ]+|-func_sdc $1|" <<< "$good_arguments"
}

# A clock on scan_clk, which is held at 0 in this mode
sdc=$(patched_sdc stray_clock tests/cases/clock_report_stray_clock.patch)
expect_failure stray_clock 'func: stray reaches no sinks' "$(with_sdc "$sdc")"

# ring_clk without its port, so the ring node's registers have no clock
sdc=$(patched_sdc virtual_ring_clock tests/cases/clock_report_virtual_ring_clock.patch)
expect_failure virtual_ring_clock 'func: 120 sinks have no clock' "$(with_sdc "$sdc")"

# Lane parasitics missing
no_spef=$(sed -E "s|-lane_spef [^ ]+|-lane_spef $build/missing.spef|" <<< "$good_arguments")
expect_failure missing_spef 'FAIL: missing .*missing.spef' "$no_spef"

# A session that ends well but writes no figures leaves its sections out.
status=0
make --no-print-directory clock-report CLOCK_REPORT=true CHECKS_DIR=$build/sections \
  > "$build/no_sections.log" 2>&1 || status=$?
check_log no_sections 'FAIL: no func section at SS' "$status"

[ "$failures" -eq 0 ] || exit 1
echo "clock_report_negative: PASS, every bad input was caught"
