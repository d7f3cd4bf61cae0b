#!/usr/bin/env bash
# ==========================================================================
# handoff_manifest_negative.sh  hand-off must fail incomplete builds
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

root=$(pwd)
cases=tests/cases/handoff_bad
build=build/checks/negative/handoff
rm -rf "$build"
mkdir -p "$build"
failures=0

# Each case runs in a copy of the miniature lane build, whose list names
# its files relative to the copy.
copy_case() {
  mkdir -p "$build/$1"
  cp -r "$cases/run" "$cases/handoff.list" "$build/$1/"
}

hand_off() {
  local name=$1
  shift
  (cd "$build/$name" && python3 "$root/scripts/handoff_manifest.py" --list handoff.list --out handoff "$@") \
    > "$build/$name.log" 2>&1
}

# Sound miniature build
copy_case sound
listed=$(grep -c . "$cases/handoff.list")
manifest=$build/sound/handoff/MANIFEST.tsv
if ! hand_off sound --run R000 || ! grep -q "^handoff_manifest: PASS, $listed files" "$build/sound.log"; then
  cat "$build/sound.log"
  echo "handoff_manifest_negative: FAIL: the sound build was not handed off"
  failures=$((failures + 1))
else
  expected=$(sha256sum "$cases/run/esu_lane/6_final.def" | cut -d ' ' -f 1)
  row=$(grep -P '^esu_lane/esu_lane.def\t' "$manifest" || true)
  if [ "$(tail -n +2 "$manifest" | wc -l)" -ne "$listed" ] ||
     [ "$(cut -f 3 <<< "$row")" != "$expected" ] ||
     [ "$(cut -f 4 <<< "$row")" != run/esu_lane/6_final.def ] ||
     [ "$(cut -f 6 <<< "$row")" != R000 ] ||
     ! grep -qE $'\t[0-9a-f]{40}(-dirty)?\t' <<< "$row"; then
    cat "$manifest"
    echo "handoff_manifest_negative: FAIL: the sound manifest does not hold each file with its checksum, source, commit and run"
    failures=$((failures + 1))
  else
    echo "handoff_manifest_negative: the sound build was handed off with $listed files"
  fi
fi

expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local status=0
  hand_off "$name" "$@" || status=$?
  grep '^handoff_manifest' "$build/$name.log" || true
  if [ "$status" -eq 0 ]; then
    echo "handoff_manifest_negative: FAIL: $name passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$build/$name.log"; then
    echo "handoff_manifest_negative: FAIL: $name failed, but not as expected ($pattern)"
    failures=$((failures + 1))
  elif [ -e "$build/$name/handoff" ]; then
    echo "handoff_manifest_negative: FAIL: $name left a hand-off folder"
    failures=$((failures + 1))
  else
    echo "handoff_manifest_negative: $name was caught"
  fi
}

# Bad builds
copy_case report_removed
rm "$build/report_removed/run/signoff/esu_lane/timing/func/SS/hold.rpt"
expect_failure report_removed 'hold report run/signoff/esu_lane/timing/func/SS/hold.rpt is missing' --run R000

copy_case no_paths
cp "$cases/setup_no_paths.rpt" "$build/no_paths/run/signoff/esu_lane/timing/func/SS/setup.rpt"
expect_failure no_paths "setup report .* lacks 'slack \(' at its start" --run R000

copy_case trace_failed
cp "$cases/compare_failed.log" "$build/trace_failed/run/trace/baseline/compare.log"
expect_failure trace_failed "lacks 'trace_compare: PASS' at its end" --run R000

copy_case empty_view
: > "$build/empty_view/run/esu_lane/views/esu_lane_slow.lib"
expect_failure empty_view 'Liberty run/esu_lane/views/esu_lane_slow.lib is empty' --run R000

# Bad lists and run names
copy_case broken_list
printf 'esu_lane/esu_lane.gds run/esu_lane/6_final.gds\n' >> "$build/broken_list/handoff.list"
expect_failure broken_list 'handoff.list:[0-9]+: cannot parse' --run R000

copy_case unknown_kind
printf 'esu_lane/notes.txt\trun/esu_lane/6_final.def\n' >> "$build/unknown_kind/handoff.list"
expect_failure unknown_kind 'esu_lane/notes.txt: no check is known' --run R000

copy_case spaced_run
expect_failure spaced_run 'is empty or holds white space' --run 'R0 23'

[ "$failures" -eq 0 ] || exit 1
echo "handoff_manifest_negative: PASS, every incomplete build was caught"
