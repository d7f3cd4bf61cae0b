#!/usr/bin/env bash
# ==========================================================================
# scan_shift_check.sh  scan shift simulation through every chain
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/scan_shift_check.sh --level lane|esu --netlist V --chains C"
  echo "         [--lane-netlist V --lane-chains C] [--figures F] [--build DIR] [--time-limit S]"
  echo "  C is the chain report written with the netlist by scripts/export_level.tcl."
  echo "  F is the flow's stitch figures, whose chain lengths must match C."
}

fail() {
  echo "scan_shift_check: FAIL: $*" >&2
  exit 1
}

# Arguments
root=$(cd "$(dirname "$0")/.." && pwd)
level=""
netlist=""
chains=""
lane_netlist=""
lane_chains=""
figures=""
build=""
time_limit=1800
while [ $# -gt 0 ]; do
  case $1 in
    --level | --netlist | --chains | --lane-netlist | --lane-chains | --figures | --build | --time-limit)
      [ $# -ge 2 ] || fail "$1 needs a value"
      value=$2
      case $1 in
        --level) level=$value ;;
        --time-limit) time_limit=$value ;;
        --netlist) netlist=$(realpath -m -s "$value") ;;
        --chains) chains=$(realpath -m -s "$value") ;;
        --lane-netlist) lane_netlist=$(realpath -m -s "$value") ;;
        --lane-chains) lane_chains=$(realpath -m -s "$value") ;;
        --figures) figures=$(realpath -m -s "$value") ;;
        --build) build=$(realpath -m -s "$value") ;;
      esac
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    *)
      usage >&2
      fail "unknown argument $1"
      ;;
  esac
done
cd "$root"
start=$(date +%s)

case $level in
  lane)
    bench_top=esu_lane_scan_tb
    chain_count=4
    ;;
  esu)
    bench_top=esu_scan_tb
    chain_count=16
    [ -n "$lane_netlist" ] && [ -n "$lane_chains" ] || fail "the top needs --lane-netlist and --lane-chains"
    ;;
  *)
    usage >&2
    fail "--level must be lane or esu"
    ;;
esac
[ -n "$netlist" ] && [ -n "$chains" ] || fail "--netlist and --chains are required"
for file in "$netlist" "$chains" $lane_netlist $lane_chains $figures; do
  [ -f "$file" ] || fail "missing $file"
done
build=${build:-$root/build/checks/scan_$level}
mkdir -p "$build"

# ------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------

# One line a chain: name, flops, inversions, lanes passed (or -)
read_chain_report() {
  awk '$1 == "chain" {
         if ($5 != "out" || $7 != "flops" || $9 != "inversions" || $11 != "lanes" || $6 == "none") {
           print "unparsed: " $0; exit 1
         }
         print $2, $8, $10, $12
       }' "$1"
}

declare -A lane_flops lane_inversions
if [ "$level" = esu ]; then
  while read -r chain flops inversions _; do
    [ "$chain" = unparsed: ] && fail "lane chain report: $flops $inversions"
    lane_flops[$chain]=$flops
    lane_inversions[$chain]=$inversions
  done < <(read_chain_report "$lane_chains" || echo "unparsed: lane chain report")
  [ ${#lane_flops[@]} -eq 4 ] || fail "the lane chain report lists ${#lane_flops[@]} chains, not 4"
fi

plusargs=()
own_lengths=()
count=0
while read -r chain flops inversions lanes; do
  [ "$chain" = unparsed: ] && fail "chain report: $flops $inversions $lanes"
  own_lengths+=("$flops")
  total_flops=$flops
  total_inversions=$inversions
  if [ "$level" = esu ]; then
    [[ $lanes =~ ^u_lane[0-3]:([0-3])$ ]] || fail "chain $chain passes lanes '$lanes', not exactly one"
    lane_chain=${BASH_REMATCH[1]}
    total_flops=$((flops + lane_flops[$lane_chain]))
    total_inversions=$((inversions + lane_inversions[$lane_chain]))
  fi
  plusargs+=("+chain${chain}_flops=$total_flops" "+chain${chain}_inversions=$total_inversions")
  echo "chain $chain: $total_flops flops, $total_inversions inversions, lanes $lanes"
  count=$((count + 1))
done < <(read_chain_report "$chains" || echo "unparsed: chain report")
[ "$count" -eq "$chain_count" ] || fail "the chain report lists $count chains, not $chain_count"

# The flow's own stitch figures must give the same lengths as the trace.
if [ -n "$figures" ]; then
  stated=$(awk '$1 == "chain_lengths" || $1 == "segment_flops" { print $2 }' "$figures" | tr ',' ' ')
  [ -n "$stated" ] || fail "no chain lengths in $figures"
  [ "$stated" = "${own_lengths[*]}" ] || fail "the flow reports chains of $stated flops, the netlist has ${own_lengths[*]}"
  echo "stitch figures agree: $stated"
fi

# ------------------------------------------------------------------------
# Settings capture map
# ------------------------------------------------------------------------

# The shift constraints cut hold into the D pins of the top's settings
# capture flops. Each of them is checked against the chain element that
# drives its SI pin, found in the netlist under test.
capture_flops=0
if [ "$level" = esu ]; then
  capture_map=$build/esu_scan_capture_map.sv
  python3 scripts/scan_capture_map.py --netlist "$netlist" --flops u_settings.captured_word \
    --scope esu_scan_tb.dut --clock esu_scan_tb.scan_clk --enable esu_scan_tb.dut.scan_enable \
    --out "$capture_map" > "$build/capture_map.log" 2>&1 || { cat "$build/capture_map.log" >&2; fail "no settings capture map"; }
  capture_flops=$(sed -n 's/^scan_capture_map: \([0-9]*\) flops.*/\1/p' "$build/capture_map.log")
  [ "${capture_flops:-0}" -gt 0 ] || fail "the settings capture map lists no flops"
  echo "settings capture flops: $capture_flops"
fi

# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

# The kit models only RVT cells, so renamed copies stand in for LVT and
# SLVT. Flop outputs get a 100 ps delay because the clock tree, the clock
# gates and the clock mux pass the clock in zero time. Without it a flop
# late in the tree could take its neighbour's new value in the same step,
# and the chain would look one flop shorter.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls "$kit_cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $kit_cells"
cells=$build/cells
rm -rf "$cells"
mkdir -p "$cells"
for model in "$kit_cells"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$model" > "$cells/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/$name" > "$cells/${name/_RVT_/_LVT_}"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells/$name" > "$cells/${name/_RVT_/_SLVT_}"
done
cp "$kit_cells"/empty.v "$cells"/
grep -q 'buf #0.1 (QN, int_fwire_IQN)' "$cells"/asap7sc7p5t_SEQ_RVT_*.v || fail "the flop models no longer match the delay edit"
ls "$cells"/*.v > "$build/cells.txt"

# ------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------

. tools/sim.sh
sim_available || fail "the simulator is not installed"

list=$build/files.f
{
  echo "--timescale 1ps/1ps"
  echo "$netlist"
  [ -n "$lane_netlist" ] && echo "$lane_netlist"
  grep -E '^models/' rtl/esu_files.f
  echo tests/scan/esu_scan_driver.sv
  if [ "$level" = esu ]; then
    echo tests/scan/esu_scan_capture_check.sv
    echo "$capture_map"
  fi
  echo "tests/scan/$bench_top.sv"
} > "$list"

log=$build/sim.log
echo "scan_shift_check: $level, $chain_count chains, log in ${log#"$root"/}"
status=0
timeout "$time_limit" bash -c '. tools/sim.sh; sim_four_state "$@"' sim \
  "$bench_top" "$list" "$build/cells.txt" "${plusargs[@]}" > "$log" 2>&1 || status=$?

# ------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------

grep -E '^SCAN' "$log" | head -n 40 || true
grep -E 'SCAN CAPTURE .* loaded' "$log" | head -n 10 || true
elapsed=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] || fail "the simulation passed the limit of $time_limit s"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT CHECK PASS' "$log"; then
  grep -q 'SCAN SHIFT CHECK' "$log" || tail -n 20 "$log" >&2
  fail "$level run ended with status $status after $elapsed s"
fi

# Every mapped flop must report, and none may fail.
if [ "$capture_flops" -gt 0 ]; then
  reported=$(grep -c '^SCAN CAPTURE .* checked' "$log" || true)
  [ "$reported" -eq "$capture_flops" ] || fail "$reported of $capture_flops settings capture flops reported"
  ! grep -q '^SCAN CAPTURE FAIL' "$log" || fail "a settings capture flop did not load its scan-in source"
  echo "settings capture: $capture_flops flops loaded their scan-in source at every known edge"
fi
echo "scan_shift_check: PASS ($level, $chain_count chains, $elapsed s)"
