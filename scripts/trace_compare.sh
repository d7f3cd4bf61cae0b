#!/usr/bin/env bash
# ==========================================================================
# trace_compare.sh  port traces of the baseline and current RTL
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/trace_compare.sh [--seed N] [--edges N] [--commit REF]"
  echo "                                [--reference DIR] [--candidate DIR] [--build DIR]"
  echo "                                [--lanes] [--lanes-valid]"
  echo "  The reference is the commit in doc/rtl_baseline.txt unless --commit or"
  echo "  --reference names another. The candidate is this checkout by default."
  echo "  --lanes also compares every port of the four lane instances, cycle by"
  echo "  cycle, after the top's ports. --lanes-valid does the same, but leaves"
  echo "  out part_tag, part_split and part_data in cycles where part_valid is low."
}

fail() {
  echo "trace_compare: FAIL: $*" >&2
  exit 1
}

tree_name() {
  if [ "$1" = "$root" ]; then
    echo "this checkout"
  else
    echo "${1#"$root"/}"
  fi
}

# Arguments
# Folders are taken from the caller's folder before the script moves to the
# repository root.
root=$(cd "$(dirname "$0")/.." && pwd)
seed=1
edges=32768
commit=
reference=
candidate=$root
build=$root/build/trace
lanes=no
lane_fields=full
while [ $# -gt 0 ]; do
  case $1 in
    --seed | --edges | --commit | --reference | --candidate | --build)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --seed) seed=$2 ;;
        --edges) edges=$2 ;;
        --commit) commit=$2 ;;
        --reference) reference=$(realpath -m -s "$2") ;;
        --candidate) candidate=$(realpath -m -s "$2") ;;
        --build) build=$(realpath -m -s "$2") ;;
      esac
      shift 2
      ;;
    --lanes)
      lanes=yes
      shift
      ;;
    --lanes-valid)
      lanes=yes
      lane_fields=valid
      shift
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

# Simulator
. tools/sim.sh
sim_available || fail "the simulator is not installed"
echo "simulator: $(sim_version)"
bench_list=tests/trace/esu_trace.f
lane_monitor=tests/trace/esu_lane_trace.sv
lane_names="u_lane0 u_lane1 u_lane2 u_lane3"
[ -f "$bench_list" ] || fail "missing $bench_list"
[ -f "$lane_monitor" ] || fail "missing $lane_monitor"
mkdir -p "$build"

# Cell models
# The RTL wrappers instantiate kit cells, such as the clock gate.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls "$kit_cells"/asap7sc7p5t_*_RVT_*.v > "$build/cells.txt" 2>/dev/null || fail "no cell models in $kit_cells"

# Reference tree
# The baseline commit is unpacked with git archive, so the checkout and its
# index are never touched.
if [ -z "$reference" ]; then
  if [ -z "$commit" ]; then
    [ -f doc/rtl_baseline.txt ] || fail "missing doc/rtl_baseline.txt"
    commit=$(head -n 1 doc/rtl_baseline.txt | tr -d '[:space:]')
    if [ -z "$commit" ] || [ "$commit" = UNSET ]; then
      fail "doc/rtl_baseline.txt is UNSET, so there is no baseline RTL to compare against"
    fi
  fi
  command -v git >/dev/null 2>&1 || fail "git is not installed"
  git rev-parse --verify --quiet "$commit^{commit}" >/dev/null || fail "baseline $commit is not a commit of this repository"
  reference=$build/baseline
  rm -rf "$reference"
  mkdir -p "$reference"
  git archive "$commit" | tar -x -C "$reference" || fail "cannot unpack $commit"
  echo "reference: commit $(git rev-parse --short "$commit^{commit}")"
else
  echo "reference: $(tree_name "$reference")"
fi
echo "candidate: $(tree_name "$candidate")"

# Build and run
# Relative entries of a tree's RTL list are taken from that tree's root.
# Both trees get the same bench, the same options and the same seed.
run_tree() {
  local name=$1
  local tree=$2
  local folder=$build/$name
  local rtl_list=$tree/rtl/esu_files.f
  local entry
  local plusargs=(+seed="$seed" +edges="$edges" +trace="$folder/trace.txt")

  [ -f "$rtl_list" ] || fail "missing $rtl_list"
  rm -rf "$folder"
  mkdir -p "$folder"
  {
    sed -E "/^[^-+#/]/s|^|$tree/|" "$rtl_list"
    cat "$bench_list"
    if [ "$lanes" = yes ]; then
      echo "$lane_monitor"
    fi
  } > "$folder/files.f"
  if [ "$lanes" = yes ]; then
    plusargs+=(+lane_trace="$folder/lane")
  fi
  while read -r entry; do
    case $entry in
      -* | +* | '') ;;
      *) [ -f "$entry" ] || fail "missing ${entry#"$root"/}" ;;
    esac
  done < "$folder/files.f"

  if ! sim_build_binary esu_trace_tb "$folder/obj" "$folder/files.f" "$build/cells.txt" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log" >&2
    fail "$name build failed, log in ${folder#"$root"/}/build.log"
  fi

  if ! "$folder/obj/esu_trace_tb" "${plusargs[@]}" > "$folder/run.log" 2>&1; then
    tail -n 20 "$folder/run.log" >&2
    fail "$name run failed, log in ${folder#"$root"/}/run.log"
  fi
  [ -s "$folder/trace.txt" ] || fail "$name trace is missing or empty"
  grep -E '^TRACE ' "$folder/run.log" | sed "s/^/$name: /"
  if [ "$lanes" = yes ]; then
    merge_lanes "$name" "$folder"
  fi
}

# Lane traces
# Each lane instance writes FOLDER/lane.INSTANCE. The four files are
# interleaved a cycle at a time, so the first difference found is the
# earliest one over all lanes.
merge_lanes() {
  local name=$1
  local folder=$2
  local lane
  local lines
  local files=()
  local expected

  for lane in $lane_names; do
    [ -s "$folder/lane.$lane" ] || fail "$name trace of $lane is missing or empty"
    files+=("$folder/lane.$lane")
  done
  for lane in "$folder"/lane.*; do
    case " $lane_names " in
      *" ${lane##*/lane.} "*) ;;
      *) fail "$name wrote a trace for an unexpected lane instance ${lane##*/lane.}" ;;
    esac
  done

  expected=$(wc -l < "${files[0]}")
  for lane in "${files[@]}"; do
    lines=$(wc -l < "$lane")
    [ "$lines" -eq "$expected" ] || fail "$name lane traces differ in length ($lines and $expected lines)"
  done
  paste -d '\n' "${files[@]}" > "$folder/lanes.txt"
  echo "$name: lane traces of ${#files[@]} instances, $expected lines each"
}

run_tree reference "$reference"
run_tree candidate "$candidate"

# Compare
# Every line is "clk N port=value ...", "ring N port=value ..." or
# "u_laneK N port=value ...", so the first differing field names the port.
compare_traces() {
  local label=$1
  awk -v label="$label" -v reference="$2" -v candidate="$3" '
  BEGIN {
    line = 0
    tags = 0
    while (1) {
      more_reference = (getline a < reference) > 0
      more_candidate = (getline b < candidate) > 0
      if (!more_reference && !more_candidate) {
        if (line == 0) {
          printf "%s: both are empty\n", label
          exit 1
        }
        summary = ""
        for (k = 1; k <= tags; k++) {
          summary = summary sprintf(", %s cycles %s to %s", tag[k], first[tag[k]], last[tag[k]])
        }
        printf "%s match: %d lines%s\n", label, line, summary
        exit 0
      }
      line++
      if (!more_candidate) {
        split(a, field, " ")
        printf "first difference at line %d: the candidate trace ends before %s cycle %s\n", line, field[1], field[2]
        exit 1
      }
      if (!more_reference) {
        split(b, field, " ")
        printf "first difference at line %d: the candidate trace goes on at %s cycle %s\n", line, field[1], field[2]
        exit 1
      }
      split(a, field, " ")
      if (!(field[1] in first)) {
        tag[++tags] = field[1]
        first[field[1]] = field[2]
      }
      last[field[1]] = field[2]
      if (a == b) continue
      count_a = split(a, field_a, " ")
      count_b = split(b, field_b, " ")
      if (field_a[1] != field_b[1] || field_a[2] != field_b[2]) {
        printf "first difference at line %d: reference at %s cycle %s, candidate at %s cycle %s\n", line, field_a[1], field_a[2], field_b[1], field_b[2]
        exit 1
      }
      printf "first difference at %s cycle %s (line %d):\n", field_a[1], field_a[2], line
      count = count_a > count_b ? count_a : count_b
      for (i = 3; i <= count; i++) {
        if (field_a[i] == field_b[i]) continue
        split(field_a[i], port_a, "=")
        split(field_b[i], port_b, "=")
        printf "  %-16s reference %s, candidate %s\n", port_a[1] != "" ? port_a[1] : port_b[1], port_a[2], port_b[2]
      }
      exit 1
    }
  }'
}

# Partial outputs while part_valid is low
# The merge loads part_tag, part_split and part_data in every cycle in which
# it is ready, and keeps them only when part_valid was high. Their values in
# other cycles are written as a dash with --lanes-valid.
blank_idle_partials() {
  awk '{
    idle = 0
    for (i = 3; i <= NF; i++) {
      if ($i == "part_valid=0") idle = 1
    }
    if (idle) {
      for (i = 3; i <= NF; i++) {
        if ($i ~ /^part_(tag|split|data)=/) sub(/=.*/, "=-", $i)
      }
    }
    print
  }' "$1" > "$2"
}

# Both comparisons run, so that one run shows a difference at the lanes
# even where it also reaches the top's ports.
differs=
compare_traces "traces" "$build/reference/trace.txt" "$build/candidate/trace.txt" || differs="the ports"
if [ "$lanes" = yes ]; then
  lane_trace=lanes.txt
  lane_label="lane traces"
  if [ "$lane_fields" = valid ]; then
    lane_trace=lanes_valid.txt
    lane_label="lane traces with idle partials left out"
    blank_idle_partials "$build/reference/lanes.txt" "$build/reference/$lane_trace" \
      || fail "cannot write the reference lane trace without idle partials"
    blank_idle_partials "$build/candidate/lanes.txt" "$build/candidate/$lane_trace" \
      || fail "cannot write the candidate lane trace without idle partials"
  fi
  if ! compare_traces "$lane_label" "$build/reference/$lane_trace" "$build/candidate/$lane_trace"; then
    differs="${differs:+$differs and }the lane ports"
  fi
fi
if [ -n "$differs" ]; then
  fail "the candidate differs from the reference at $differs ($(( $(date +%s) - start )) s)"
fi

# The comparison only counts on the whole workload
grep -q '^TRACE COMPLETE' "$build/reference/run.log" || fail "the reference run did not complete its workload"
echo "trace_compare: PASS, seed $seed, $(( $(date +%s) - start )) s"
