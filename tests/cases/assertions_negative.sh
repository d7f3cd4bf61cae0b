#!/usr/bin/env bash
# ==========================================================================
# assertions_negative.sh  RTL invariant assertions must catch broken copies
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

fail() {
  echo "assertions_negative: FAIL: $*" >&2
  exit 1
}

. tools/sim.sh
sim_available || fail "the simulator is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

build=$root/build/checks/negative/assertions
rm -rf "$build"
mkdir -p "$build"
ls "$kit_cells"/asap7sc7p5t_*_RVT_*.v > "$build/cells.txt" 2>/dev/null || fail "no cell models in $kit_cells"

# Bench of one tree
# The tree is a copy of the RTL, the SRAM models and the bench, with the
# patch applied when one is named.
build_tree() {
  local name=$1
  local patch=$2
  local tree=$build/$name/tree
  mkdir -p "$tree"
  cp -r rtl models tb "$tree"/
  if [ -n "$patch" ]; then
    patch -s -d "$tree" -p1 < "$patch" || fail "$patch does not apply"
  fi
  {
    sed -E "/^[^-+#/]/s|^|$tree/|" "$tree/rtl/esu_files.f"
    for file in esu_tables_pkg esu_ref_pkg esu_tb_random_pkg esu_tb; do
      echo "$tree/tb/$file.sv"
    done
  } > "$build/$name/files.f"
  sim_build_binary esu_tb "$build/$name/obj" "$build/$name/files.f" "$build/cells.txt" \
    > "$build/$name/build.log" 2>&1 || { tail -n 20 "$build/$name/build.log"; fail "$name does not build"; }
}

run_test() {
  local name=$1
  local test=$2
  timeout 300 "$build/$name/obj/esu_tb" +test="$test" +period_ns=1.111 > "$build/$name/$test.log" 2>&1
}

# Unchanged RTL
# Both runs that the cases use must pass, so that each failure below comes
# from its patch.
build_tree unchanged ""
for test in workload backpressure; do
  run_test unchanged "$test" || { tail -n 20 "$build/unchanged/$test.log"; fail "the unchanged RTL fails $test"; }
  grep -q '^BENCH PASS' "$build/unchanged/$test.log" || fail "the unchanged RTL does not pass $test"
done
echo "assertions_negative: the unchanged RTL passes workload and backpressure"

# Broken copies
# Each line: patch, bench run, message that the assertion prints
failures=0
while read -r name test message; do
  build_tree "$name" "tests/cases/$name.patch"
  if run_test "$name" "$test"; then
    echo "assertions_negative: FAIL: $name passed $test"
    failures=$((failures + 1))
  elif ! grep -qE "$message" "$build/$name/$test.log"; then
    grep -m 3 -E 'Error|ERROR' "$build/$name/$test.log" || tail -n 5 "$build/$name/$test.log"
    echo "assertions_negative: FAIL: $name failed $test, but not with '$message'"
    failures=$((failures + 1))
  else
    echo "assertions_negative: $name caught in $test: $(grep -m 1 -oE "$message.*" "$build/$name/$test.log")"
  fi
done <<'EOF'
assert_staging_release_late  workload      esu_lane_input: staging fill
assert_credit_during_stall   workload      esu_lane: [0-9]+ credits returned
assert_router_limit_516      backpressure  esu_lane: queued count
assert_intake_always_loading workload      esu_merge: lane [0-3] partial for entry
assert_held_copy_missed      backpressure  esu_merge: select stage reads a held copy
assert_select_held_dropped   backpressure  esu_merge: select stage reads lane [0-3].s intake
EOF

[ "$failures" -eq 0 ] || exit 1
echo "assertions_negative: PASS, every broken copy was caught by its assertion"
