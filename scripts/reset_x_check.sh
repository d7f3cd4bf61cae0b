#!/usr/bin/env bash
# ==========================================================================
# reset_x_check.sh  four-state check of control outputs after reset
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/reset_x_check.sh [--tree DIR] [--build DIR] [NETLIST.v ...]"
  echo "  Without netlists the RTL of DIR (default: this checkout) is simulated."
  echo "  With netlists they are simulated with the kit's cell models."
}

fail() {
  echo "reset_x_check: FAIL: $*" >&2
  exit 1
}

# Arguments
# Paths are taken from the caller's folder before the script moves to the
# repository root.
root=$(cd "$(dirname "$0")/.." && pwd)
tree=$root
build=$root/build/reset_x
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --tree)
      [ $# -ge 2 ] || fail "--tree needs a folder"
      tree=$(realpath -m -s "$2")
      shift 2
      ;;
    --build)
      [ $# -ge 2 ] || fail "--build needs a folder"
      build=$(realpath -m -s "$2")
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    -*)
      usage >&2
      fail "unknown option $1"
      ;;
    *)
      netlists+=("$(realpath -m -s "$1")")
      shift
      ;;
  esac
done
cd "$root"
start=$(date +%s)

# Simulator
. tools/sim.sh
sim_available || fail "the simulator is not installed"
echo "simulator: $(sim_version)"

bench=tests/reset_x/esu_reset_x_tb.sv
rtl_list=$tree/rtl/esu_files.f
[ -f "$bench" ] || fail "missing $bench"
[ -f "$rtl_list" ] || fail "missing $rtl_list"
mkdir -p "$build"

# Cell models
# The RTL wrappers and the netlists instantiate kit cells. The kit models
# only the RVT cells, and the LVT and SLVT cells have the same function, so
# renamed copies of the RVT models stand in for them. The folder's dff.v is
# left out, because it redefines the kit's flops without X.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls "$kit_cells"/asap7sc7p5t_*_RVT_*.v >/dev/null 2>&1 || fail "no cell models in $kit_cells"
cells=$build/cells
rm -rf "$cells"
mkdir -p "$cells"
cp "$kit_cells"/asap7sc7p5t_*_RVT_*.v "$kit_cells"/empty.v "$cells"/
for model in "$kit_cells"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/${name/_RVT_/_LVT_}"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$cells/${name/_RVT_/_SLVT_}"
done
ls "$cells"/*.v > "$build/cells.txt"

# File list
# Relative entries of the RTL list are taken from the tree's root.
list=$build/files.f
if [ ${#netlists[@]} -eq 0 ]; then
  mode=rtl
  {
    echo "--timescale 1ps/1ps"
    sed -E "/^[^-+#/]/s|^|$tree/|" "$rtl_list"
    echo "$bench"
  } > "$list"
else
  mode=netlist
  {
    echo "--timescale 1ps/1ps"
    printf '%s\n' "${netlists[@]}"
    grep -E '^models/' "$rtl_list" | sed "s|^|$tree/|"
    echo "$bench"
  } > "$list"
fi

while read -r entry; do
  case $entry in
    -* | +* | '') ;;
    *) [ -f "$entry" ] || fail "missing ${entry#"$root"/}" ;;
  esac
done < "$list"

# Run
log=$build/$mode.log
echo "reset_x_check: $mode run, log in ${log#"$root"/}"
status=0
sim_four_state esu_reset_x_tb "$list" "$build/cells.txt" > "$log" 2>&1 || status=$?

# Result
grep -E 'RESET X' "$log" | head -n 30 || true
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || ! grep -q '^RESET X CHECK PASS' "$log"; then
  if ! grep -q '^RESET X CHECK' "$log"; then
    tail -n 20 "$log" >&2
  fi
  fail "$mode run ended with status $status after $elapsed s"
fi
echo "reset_x_check: PASS ($mode, $elapsed s)"
