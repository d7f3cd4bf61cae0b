#!/usr/bin/env bash
# ==========================================================================
# late_bench.sh  runs the late revision's bench cases
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/late_bench.sh [--rtl DIR] [--bench DIR] [--build DIR] [--no-probe] CASE..."
  echo "  A case is a test name with optional plusargs after commas, such as"
  echo "  late_workload,keep_whole=0. The RTL and the bench come from build/late/src"
  echo "  unless --rtl or --bench names another tree."
}

fail() {
  echo "late_bench: FAIL: $*" >&2
  exit 1
}

# Arguments
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/build/late/src
bench=
build=$root/build/late/bench
probe=1
cases=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl | --bench | --build)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --rtl) rtl=$(realpath -m -s "$2") ;;
        --bench) bench=$(realpath -m -s "$2") ;;
        --build) build=$(realpath -m -s "$2") ;;
      esac
      shift 2
      ;;
    --no-probe)
      probe=0
      shift
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    -*)
      usage >&2
      fail "unknown argument $1"
      ;;
    *)
      cases+=("$1")
      shift
      ;;
  esac
done
[ -n "$bench" ] || bench=$rtl
[ ${#cases[@]} -gt 0 ] || fail "no case given"
cd "$root"
start=$(date +%s)

# Simulator and cell models
. tools/sim.sh
sim_available || fail "the simulator is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
mkdir -p "$build"
ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > "$build/cells.txt" 2>/dev/null \
  || fail "no cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"

# File list
# The probe is bound into the balancer. Sign-off runs the same bench
# without it, because its bench may not reach inside the design.
bench_files=(tb/esu_tables_pkg.sv tb/esu_ref_pkg.sv tb/esu_tb_random_pkg.sv tb/esu_tb_probe_pkg.sv tb/esu_tb.sv)
[ "$probe" -eq 1 ] && bench_files+=(tb/esu_tb_late_probe.sv)
[ -f "$rtl/rtl/esu_files.f" ] || fail "missing $rtl/rtl/esu_files.f"
{
  sed -E "/^[^-+#/]/s|^|$rtl/|" "$rtl/rtl/esu_files.f"
  for file in "${bench_files[@]}"; do
    [ -f "$bench/$file" ] || fail "missing $bench/$file"
    echo "$bench/$file"
  done
} > "$build/files.f"

# Build
if ! sim_bench_binary esu_tb "$build/obj" "$build/files.f" "$build/cells.txt" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log" >&2
  fail "build failed, log in ${build#"$root"/}/build.log"
fi
echo "built in $(( $(date +%s) - start )) s, probe $([ "$probe" -eq 1 ] && echo bound || echo left out)"

# Runs
# A run passes when it exits 0 and its last bench line is BENCH PASS.
failed=0
for spec in "${cases[@]}"; do
  IFS=, read -r -a parts <<< "$spec"
  plusargs=("+test=${parts[0]}")
  for part in "${parts[@]:1}"; do
    plusargs+=("+$part")
  done
  log=$build/${spec//[,=]/_}.log
  run_start=$(date +%s)
  status=0
  (cd "$bench" && sim_bench_run "$build/obj/esu_tb" "${plusargs[@]}" +period_ns=1.0) > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %s  %3d s  %s\n' "$spec" "$result" $(( $(date +%s) - run_start )) \
    "$(grep -c '^CHECK .* PASS' "$log" || true) named checks passed"
  if [ "$result" = FAIL ]; then
    grep -E '^(ERROR|CHECK .* FAIL)' "$log" | head -n 8 | sed 's/^/    /'
  fi
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of ${#cases[@]} cases failed ($(( $(date +%s) - start )) s)"
fi
echo "late_bench: PASS, ${#cases[@]} cases, $(( $(date +%s) - start )) s"
