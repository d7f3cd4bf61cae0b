#!/usr/bin/env bash
# ==========================================================================
# flat_timing_negative.sh  flat timing must fail on bad inputs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: the flat timing command, then the option pairs of a good run
# at one corner. The command stands for the timer and its script. Only the
# functional mode is timed, because every case is about it.
[ $# -ge 2 ] || { echo "usage: $0 COMMAND ARGUMENTS"; exit 2; }
command=$1
good_arguments="$2 -modes func"
build=build/checks/negative/flat_timing
rm -rf "$build"
mkdir -p "$build"

failures=0
expect_failure() {
  local name=$1
  local pattern=$2
  local status=0
  FLAT_TIMING_ARGS="$3" bash -c "$command" > "$build/$name.log" 2>&1 || status=$?
  grep '^flat_timing' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "flat_timing_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "flat_timing_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  else
    echo "flat_timing_negative: $name was caught"
  fi
}

# $(patched_sdc NAME PATCH) prints the path of a patched copy of the
# functional constraints.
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

# Core clock at 500 ps
sdc=$(patched_sdc short_clock tests/cases/flat_timing_short_clock.patch)
expect_failure short_clock 'func +registers setup_slack +-[0-9]+\.[0-9].*FAIL' "$(with_sdc "$sdc")"

# South edge input budget of one period instead of 65% of it
sdc=$(patched_sdc port_budget tests/cases/flat_timing_port_budget.patch)
expect_failure port_budget 'func +ports +setup_slack +-[0-9]{3,}\.[0-9].*FAIL' "$(with_sdc "$sdc")"

# Lane parasitics missing
no_spef=$(sed -E "s|-lane_spef [^ ]+|-lane_spef $build/missing.spef|" <<< "$good_arguments")
expect_failure missing_spef 'FAIL: missing .*missing.spef' "$no_spef"

[ "$failures" -eq 0 ] || exit 1
echo "flat_timing_negative: PASS, every bad input was caught"
