#!/usr/bin/env bash
# ==========================================================================
# scan_shift_negative.sh  scan shift check must catch broken chains
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: the lane netlist and chain report written from the database
[ $# -eq 2 ] || { echo "usage: $0 LANE_NETLIST LANE_CHAINS"; exit 2; }
netlist=$1
chains=$2
build=build/checks/negative/scan_shift
rm -rf "$build"
mkdir -p "$build"

failures=0
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local status=0
  scripts/scan_shift_check.sh --level lane --build "$build/$name" "$@" > "$build/$name.log" 2>&1 || status=$?
  grep -E '^SCAN (CHAIN|SHIFT CHECK)' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "scan_shift_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "scan_shift_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  else
    echo "scan_shift_negative: $name was caught"
  fi
}

# Scan enable of the first scan flop tied low
# The structural trace still counts that flop, so only the simulation can
# see that it takes its functional input.
sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' "$netlist" > "$build/enable_tied.v"
cmp -s "$netlist" "$build/enable_tied.v" && { echo "scan_shift_negative: FAIL: no scan enable found"; exit 1; }
expect_failure enable_tied 'mismatched [1-9]' --netlist "$build/enable_tied.v" --chains "$chains"

# Inversion of chain 2 left out of the report
awk '$1 == "chain" && $2 == 2 { $10 = $10 + 1 } { print }' "$chains" > "$build/inversion_dropped.chains"
expect_failure inversion_dropped 'SCAN CHAIN 2 .* mismatched 128' --netlist "$netlist" --chains "$build/inversion_dropped.chains"

# Chain 1 reported one flop longer than it is
awk '$1 == "chain" && $2 == 1 { $8 = $8 + 1 } { print }' "$chains" > "$build/length_off.chains"
expect_failure length_off 'SCAN CHAIN 1 .* known_early [1-9]' --netlist "$netlist" --chains "$build/length_off.chains"

[ "$failures" -eq 0 ] || exit 1
echo "scan_shift_negative: PASS, every broken chain was caught"
