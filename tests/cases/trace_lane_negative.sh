#!/usr/bin/env bash
# ==========================================================================
# trace_lane_negative.sh  lane trace comparison must catch lane port changes
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: tests/cases/trace_lane_negative.sh [--reference DIR] [--build DIR]"
  echo "  The reference is this checkout unless --reference names another tree."
}

# Arguments
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=$root
build=$root/build/trace/lane_negative
while [ $# -gt 0 ]; do
  case $1 in
    --reference | --build)
      [ $# -ge 2 ] || { usage >&2; echo "trace_lane_negative: FAIL: $1 needs a value" >&2; exit 1; }
      case $1 in
        --reference) reference=$(realpath -m -s "$2") ;;
        --build) build=$(realpath -m -s "$2") ;;
      esac
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    *)
      usage >&2
      echo "trace_lane_negative: FAIL: unknown argument $1" >&2
      exit 1
      ;;
  esac
done
cd "$root"
rm -rf "$build"
mkdir -p "$build"
failed=

# Lane port in the report of the lane comparison's first difference
lane_port_named() {
  awk -v port="$1" '
    /^first difference at u_lane[0-3] cycle/ { lane = 1; next }
    lane && /^  / { if ($1 == port) found = 1; next }
    { lane = 0 }
    END { exit !found }' "$2"
}

# One bad copy of the reference RTL and one comparison
# Arguments: case name, patch, comparison option, then "differs PORT" when
# the lane comparison must fail at PORT, or "matches" when it must pass.
run_case() {
  local name=$1
  local patch=$2
  local option=$3
  local expect=$4
  local port=${5:-}
  local folder=$build/$name
  local status=0

  mkdir -p "$folder/tree"
  cp -r "$reference/rtl" "$reference/models" "$folder/tree"/
  if ! patch -s -d "$folder/tree" -p1 --fuzz=0 < "$patch"; then
    echo "trace_lane_negative: FAIL: $name, ${patch#"$root"/} does not apply to $reference"
    failed="$failed $name"
    return
  fi

  scripts/trace_compare.sh "$option" --reference "$reference" --candidate "$folder/tree" \
    --build "$folder" > "$folder/compare.log" 2>&1 || status=$?
  sed "s/^/$name: /" "$folder/compare.log"

  # A build or run failure is never taken for a caught difference.
  if [ "$expect" = differs ]; then
    if [ "$status" -eq 0 ]; then
      echo "trace_lane_negative: FAIL: $name, the lane comparison passed"
      failed="$failed $name"
    elif ! lane_port_named "$port" "$folder/compare.log"; then
      echo "trace_lane_negative: FAIL: $name, the comparison failed, but not at the lane port $port"
      failed="$failed $name"
    else
      echo "trace_lane_negative: $name caught at $port"
    fi
  else
    if [ "$status" -ne 0 ]; then
      echo "trace_lane_negative: FAIL: $name, the comparison failed"
      failed="$failed $name"
    else
      echo "trace_lane_negative: $name passed as it should"
    fi
  fi
}

# Cases
# A late credit_taken is a real change and fails both lane comparisons.
# Idle part_data fails the full comparison only, which shows what
# --lanes-valid leaves out.
run_case late_credit_full  tests/cases/trace_lane_late_credit.patch    --lanes       differs credit_taken
run_case late_credit_valid tests/cases/trace_lane_late_credit.patch    --lanes-valid differs credit_taken
run_case idle_data_full    tests/cases/trace_lane_idle_part_data.patch --lanes       differs part_data
run_case idle_data_valid   tests/cases/trace_lane_idle_part_data.patch --lanes-valid matches

if [ -n "$failed" ]; then
  echo "trace_lane_negative: FAIL:$failed"
  exit 1
fi
echo "trace_lane_negative: PASS, the lane comparison caught the late credit_taken and the idle part_data"
