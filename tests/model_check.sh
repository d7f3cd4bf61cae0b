#!/usr/bin/env bash
# ==========================================================================
# model_check.sh  cross-checks the Python and SystemVerilog models
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/model_check}
count=${COUNT:-400}
mkdir -p "$build"
cd "$root"

python3 model/esu_model.py --self-test

python3 tests/cases/model_vectors.py --seed 1 --count "$count" > "$build/vectors.txt"
python3 tests/cases/model_vectors.py --seed 1 --count "$count" --corrupt 7 > "$build/vectors_bad.txt"

verilator --binary -j 2 -Wno-fatal -Wno-lint --top-module esu_tb_model_check \
  -Mdir "$build/obj" \
  tb/esu_tables_pkg.sv tb/esu_ref_pkg.sv tb/esu_tb_model_check.sv > "$build/build.log" 2>&1

# Good vectors must pass
"$build/obj/Vesu_tb_model_check" +vectors="$build/vectors.txt" | tee "$build/check.log"
grep -q "^MODEL CHECK PASS" "$build/check.log"

# One flipped result bit must be caught, or the check proves nothing
"$build/obj/Vesu_tb_model_check" +vectors="$build/vectors_bad.txt" > "$build/check_bad.log"
if ! grep -q "^MODEL CHECK FAIL" "$build/check_bad.log"; then
  echo "model check did not catch the corrupted vector"
  exit 1
fi
echo "model check: corrupted vector caught"
