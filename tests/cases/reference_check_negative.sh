#!/usr/bin/env bash
# ==========================================================================
# reference_check_negative.sh  the reference register check must fail on
# constraints that name another register than the rule picks
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: the check command, then the option pairs of a good run
# without the SDCs and the action.
[ $# -ge 2 ] || { echo "usage: $0 COMMAND ARGUMENTS"; exit 2; }
command=$1
arguments=$2
revision=$(sed -nE 's/.*-revision ([^ ]+).*/\1/p' <<< "$arguments")
[ -n "$revision" ] || { echo "reference_check_negative: FAIL: no -revision in the arguments"; exit 1; }
build=build/checks/negative/reference_check
rm -rf "$build"
mkdir -p "$build"

failures=0
expect_failure() {
  local name=$1 pattern=$2 func=$3 status=0
  REFERENCE_ARGS="$arguments -action check -func_sdc $func -shift_sdc constraints/esu.shift.sdc" \
    bash -c "$command" > "$build/$name.log" 2>&1 || status=$?
  grep '^reference_registers' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "reference_check_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "reference_check_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  else
    echo "reference_check_negative: $name was caught"
  fi
}

# The core clock's register of the revision swapped for another register
# of the top, one that sign-off took at SS before the rule was complete
sed -E "s/^(  $revision +clk +).*/\1{u_merge.out_sum[6][17]\$_DFF_P_\/CLK}/" constraints/esu.func.sdc > "$build/other_register.sdc"
if cmp -s constraints/esu.func.sdc "$build/other_register.sdc"; then
  echo "reference_check_negative: FAIL: the functional SDC holds no clk register of $revision"
  exit 1
fi
expect_failure other_register "FAIL: .* names \{?u_merge.out_sum\[6\]\[17\].* for clk of $revision, the rule picks" "$build/other_register.sdc"

# The block taken out
sed '/^# reference registers begin/,/^# reference registers end/d' constraints/esu.func.sdc > "$build/no_block.sdc"
expect_failure no_block "can.t read .reference_registers.|has no reference register block" "$build/no_block.sdc"

if [ "$failures" -gt 0 ]; then
  echo "reference_check_negative: FAIL, $failures cases not caught"
  exit 1
fi
echo "reference_check_negative: PASS, every bad input failed"
