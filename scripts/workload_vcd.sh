#!/usr/bin/env bash
# ==========================================================================
# workload_vcd.sh  value dump of the sustained workload for power tables
# ==========================================================================
set -euo pipefail

fail() {
  echo "workload_vcd: FAIL: $*" >&2
  exit 1
}

# Arguments
root=$(cd "$(dirname "$0")/.." && pwd)
tree=$root
out=$root/build/power/workload.vcd
while [ $# -gt 0 ]; do
  case $1 in
    --tree | --out)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --tree) tree=$(realpath -m -s "$2") ;;
        --out) out=$(realpath -m -s "$2") ;;
      esac
      shift 2
      ;;
    *)
      echo "usage: scripts/workload_vcd.sh [--tree DIR] [--out FILE.vcd]" >&2
      fail "unknown argument $1"
      ;;
  esac
done
[ -f "$tree/rtl/esu_files.f" ] || fail "$tree has no rtl/esu_files.f"
source "$root/tools/sim.sh"
sim_available || fail "the simulator is not installed"

build=$(dirname "$out")/$(basename "$out" .vcd)
rm -rf "$build"
mkdir -p "$build"

# File list
# The RTL and bench come from the tree, the dump module from this checkout.
{
  printf '%s\n' --trace --trace-max-width 4096 --trace-max-array 4096
  echo "$root/tests/power/workload_dump.vlt"
  sed "s|^|$tree/|" "$tree/rtl/esu_files.f"
  for file in esu_tables_pkg.sv esu_ref_pkg.sv esu_tb_random_pkg.sv esu_tb.sv; do
    echo "$tree/tb/$file"
  done
  echo "$root/tests/power/workload_dump.sv"
} > "$build/files.f"
ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > "$build/cells.txt" 2>/dev/null \
  || fail "no cell models under $FLOW_HOME"

# Build and run
if ! sim_bench_binary esu_tb "$build/obj" "$build/files.f" "$build/cells.txt" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "the bench did not build, see $build/build.log"
fi
sim_bench_run "$build/obj/esu_tb" +test=workload +period_ns=1.0 "+vcd=$out" > "$build/run.log" 2>&1 \
  || { tail -n 20 "$build/run.log"; fail "the workload run failed, see $build/run.log"; }
grep -q '^BENCH PASS' "$build/run.log" || fail "the workload run did not end in BENCH PASS"
[ -s "$out" ] || fail "no dump was written"
echo "workload_vcd: PASS, $(grep '^FIGURE edges_per_cycle' "$build/run.log"), $out"
