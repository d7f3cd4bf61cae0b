#!/usr/bin/env bash
# ==========================================================================
# scan_capture_negative.sh  capture check must catch a broken capture flop
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: the top and lane netlists and chain reports from the database
[ $# -ge 4 ] || { echo "usage: $0 NETLIST CHAINS LANE_NETLIST LANE_CHAINS [BUILD]"; exit 2; }
netlist=$1
chains=$2
lane_netlist=$3
lane_chains=$4
build=${5:-build/checks/negative/scan_capture}
flop='\u_settings.captured_word[5]$_DFFE_PP_'
rm -rf "$build"
mkdir -p "$build"
failures=0

# Copy of the netlist with one pin of the flop replaced
# The replacement may name another pin of the same flop, such as D.
edit_pin() {
  local pin=$1
  local replacement=$2
  FLOP=$flop awk -v pin="$pin" -v replacement="$replacement" '
    index($0, " " ENVIRON["FLOP"] " ") { inside = 1; text = "" }
    inside { text = text $0 "\n"; if ($0 ~ /\);[[:space:]]*$/) { inside = 0 } else { next } }
    text != "" {
      if (match(text, "\\." replacement "\\([^)]*\\)")) {
        replacement = substr(text, RSTART + length(replacement) + 2, RLENGTH - length(replacement) - 3)
      }
      count = gsub("\\." pin "\\([^)]*\\)", "." pin "(" replacement ")", text)
      if (count != 1) { print "no " pin " pin on the flop" > "/dev/stderr"; exit 1 }
      printf "%s", text
      text = ""
      found = 1
      next
    }
    { print }
    END { if (!found) { print "flop not found" > "/dev/stderr"; exit 1 } }' "$netlist"
}

run_check() {
  local name=$1
  local status=0
  scripts/scan_shift_check.sh --level esu --build "$build/$name" --netlist "$build/$name.v" \
    --chains "$chains" --lane-netlist "$lane_netlist" --lane-chains "$lane_chains" \
    > "$build/$name.log" 2>&1 || status=$?
  return "$status"
}

# Scan enable tied low
# The flop then loads its D pin, which the ring node's shifting word drives.
edit_pin SE "1'b0" > "$build/enable_low.v"
if run_check enable_low; then
  echo "scan_capture_negative: FAIL: the flop with scan enable tied low passed"
  failures=$((failures + 1))
elif ! grep -q 'SCAN CAPTURE u_settings.captured_word\[5\].* loaded' "$build/enable_low.log"; then
  tail -n 20 "$build/enable_low.log"
  echo "scan_capture_negative: FAIL: the run failed, but the capture check did not name the flop"
  failures=$((failures + 1))
else
  grep -m 3 'SCAN CAPTURE u_settings.captured_word\[5\]' "$build/enable_low.log"
  echo "scan_capture_negative: scan enable tied low was caught"
fi

# Scan input rewired to the flop's own D net
edit_pin SI D > "$build/input_rewired.v"
if run_check input_rewired; then
  echo "scan_capture_negative: FAIL: the flop with its scan input on D passed"
  failures=$((failures + 1))
elif ! grep -q 'not by a chain element' "$build/input_rewired.log"; then
  tail -n 20 "$build/input_rewired.log"
  echo "scan_capture_negative: FAIL: the run failed, but not at the capture map"
  failures=$((failures + 1))
else
  grep -m 1 'not by a chain element' "$build/input_rewired.log"
  echo "scan_capture_negative: scan input rewired to D was caught"
fi

[ "$failures" -eq 0 ] || exit 1
echo "scan_capture_negative: PASS, both broken capture flops were caught"
