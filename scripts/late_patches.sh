#!/usr/bin/env bash
# ==========================================================================
# late_patches.sh  writes eco/*.patch from a patched tree
# ==========================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/late_patches.sh TREE"
  echo "  TREE holds the late revision's files at their repository paths. Each"
  echo "  patch is written against this checkout's frozen files."
}

fail() {
  echo "late_patches: FAIL: $*" >&2
  exit 1
}

[ $# -eq 1 ] || { usage >&2; fail "give one tree"; }
[ "$1" != -h ] && [ "$1" != --help ] || { usage; exit 0; }
root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(realpath -m -s "$1")
[ -d "$tree" ] || fail "no tree at $1"
cd "$root"
mkdir -p eco

# One patch
# Arguments: patch name, description, files. A file missing from this
# checkout is new and is written against /dev/null.
write_patch() {
  local name=$1
  local description=$2
  shift 2
  local out=eco/$name.patch
  local file
  local status
  {
    echo "# =========================================================================="
    echo "# $name.patch  $description"
    echo "# =========================================================================="
    echo
    for file in "$@"; do
      [ -f "$tree/$file" ] || fail "missing $tree/$file"
      status=0
      if [ -f "$file" ]; then
        diff -u --label "a/$file" --label "b/$file" "$file" "$tree/$file" || status=$?
      else
        diff -u --label /dev/null --label "b/$file" /dev/null "$tree/$file" || status=$?
      fi
      [ "$status" -le 1 ] || fail "diff of $file failed"
    done
  } > "$out.new"
  mv "$out.new" "$out"
  echo "$out: $(grep -c '^@@' "$out") hunks"
}

write_patch late_rtl "whole-node rule, keep_whole through the settings" \
  rtl/esu_lane_choice.sv rtl/esu_balancer.sv rtl/esu_settings.sv rtl/esu_ring_node.sv rtl/esu.sv

write_patch late_model "reference models under the whole-node rule" \
  model/esu_model.py tb/esu_ref_pkg.sv tb/esu_tb_model_check.sv \
  tests/cases/model_vectors.py tests/cases/worked_late.txt

write_patch late_bench "bench cases and assignment probe of the rule" \
  tb/esu_tb.sv tb/esu_tb_probe_pkg.sv tb/esu_tb_late_probe.sv
