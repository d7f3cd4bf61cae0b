#!/usr/bin/env bash
# ==========================================================================
# pin_list_negative.sh  pin comparison must fail bad tops
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${1:-}
case_dir=tests/cases/pin_list_bad
build=build/checks/negative/pin_list
rm -rf "$build"
mkdir -p "$build"
failures=0
pins="python3 scripts/pin_list.py"

# $1 case name, $2 DEF, $3 list, then the lines the log must hold
expect_fail() {
  local name=$1 def=$2 list=$3 status=0
  shift 3
  $pins --def "$def" --check "$list" > "$build/$name.log" 2>&1 || status=$?
  cat "$build/$name.log"
  if [ "$status" -eq 0 ] || ! grep -q '^pin_list: FAIL' "$build/$name.log"; then
    echo "pin_list_negative: FAIL: $name passed"
    failures=$((failures + 1))
  fi
  for line in "$@"; do
    if ! grep -qF "$line" "$build/$name.log"; then
      echo "pin_list_negative: FAIL: $name does not say '$line'"
      failures=$((failures + 1))
    fi
  done
}

# Sound top, written and checked
$pins --def "$case_dir/sound.def" --source "the sound case" --out "$build/sound.txt"
if ! $pins --def "$case_dir/sound.def" --check "$build/sound.txt" > "$build/sound.log" 2>&1; then
  cat "$build/sound.log"
  echo "pin_list_negative: FAIL: the sound top does not match its own list"
  failures=$((failures + 1))
fi

# One pin moved past its neighbour, one missing, one added
expect_fail moved_missing_added "$case_dir/esu.def" "$build/sound.txt" \
  'differs: pin scan_out[3]: moved from (284.412, 0.042) to (284.700, 0.042)' \
  'differs: order of pin scan_out[3] on the south side' \
  'differs: missing pin node_desc[11]' \
  'differs: added pin node_desc[12]'

# Layer, side, shape and die changed on the sound top
awk '/- ring_clk / { pin = 1 } pin && /LAYER M4/ { sub(/M4/, "M6"); pin = 0 } { print }' \
  "$case_dir/sound.def" > "$build/layer.def"
expect_fail layer "$build/layer.def" "$build/sound.txt" 'differs: pin ring_clk: layer M4 to M6'

sed 's/PLACED ( 42 219228 ) N/PLACED ( 300000 296448 ) N/' "$case_dir/sound.def" > "$build/side.def"
expect_fail side "$build/side.def" "$build/sound.txt" \
  'differs: pin ring_in_flit[1]: moved from (0.042, 219.228) to (300.000, 296.448), side west to north'

awk '/- node_desc\[0\] / { pin = 1 } pin && /LAYER M5/ { sub(/\( -12 -42 \)/, "( -24 -42 )"); pin = 0 } { print }' \
  "$case_dir/sound.def" > "$build/shape.def"
expect_fail shape "$build/shape.def" "$build/sound.txt" \
  'differs: pin node_desc[0]: shape -0.012 -0.042 0.012 0.042 to -0.024 -0.042 0.012 0.042'

sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 592920 296730 ) ;/' "$case_dir/sound.def" > "$build/die.def"
expect_fail die "$build/die.def" "$build/sound.txt" 'differs: die 0.000 0.000 592.920 296.730'

# Supply pin with a strap moved
sed 's/( -349072 -92136 ) ( -348528 92136 )/( -327472 -92136 ) ( -326928 92136 )/' \
  "$case_dir/sound.def" > "$build/strap.def"
expect_fail strap "$build/strap.def" "$build/sound.txt" 'differs: pin VDD: shape'

# DEFs that cannot be read
sed '/^PINS/,/^END PINS/d' "$case_dir/sound.def" > "$build/no_pins.def"
expect_fail no_pins "$build/no_pins.def" "$build/sound.txt" 'no PINS section'

sed '/^END PINS/,$d' "$case_dir/sound.def" > "$build/cut.def"
expect_fail cut "$build/cut.def" "$build/sound.txt" 'has no END PINS'

sed 's/+ PLACED ( 42 213852 ) N/+ PLACED ( 42 213852 ) NORTH/' "$case_dir/sound.def" > "$build/garbled.def"
expect_fail garbled "$build/garbled.def" "$build/sound.txt" "unknown orientation 'NORTH'"

sed 's/^PINS 10 ;/PINS 11 ;/' "$case_dir/sound.def" > "$build/count.def"
expect_fail count "$build/count.def" "$build/sound.txt" 'PINS declares 11 pins and holds 10'

expect_fail no_def "$build/absent.def" "$build/sound.txt" 'cannot read'

# A list with a broken line
sed 's/^\(pin  *west  *1 .*\) N  /\1 N-/' "$build/sound.txt" > "$build/broken.txt"
expect_fail broken_list "$case_dir/sound.def" "$build/broken.txt" 'cannot read the list'

# The routed top with one pin moved four tracks, past scan_out[14]
if [ -n "$routed" ]; then
  awk '/^END PINS/ { print; print "END DESIGN"; exit }
       $2 == "scan_out[10]" { pin = 1 }
       pin && $1 == "+" && ($2 == "PLACED" || $2 == "FIXED") { $4 = $4 + 384; pin = 0 }
       { print }' "$routed" > "$build/routed_moved.def"
  expect_fail routed_moved "$build/routed_moved.def" flow/esu/pins_release_1_1.txt \
    'differs: pin scan_out[10]: moved from (284.508, 0.042) to (284.892, 0.042)' \
    'differs: order of pin scan_out[10] on the south side, now beside scan_out[14] and scan_out[4]' \
    'pin_list: FAIL, 2 differences'
fi

[ "$failures" -eq 0 ] || exit 1
echo "pin_list_negative: PASS, every bad input was caught"
