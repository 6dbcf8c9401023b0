#!/bin/sh
# Builds the fitter bench with Verilator and runs it against the model's cases
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/fit/unit}
seed=${SEED:-1}
mkdir -p "$work"
python3 "$here/gen_cases.py" "$seed" "${CASES:-40}" "$work/cases.txt" > "$work/cases.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_fit \
  -Mdir "$work/obj" -o tb_fit \
  "$root/rtl/fba_pkg.sv" "$root/rtl/fba_cg.sv" "$root/rtl/fba_fit_mul.sv" "$root/rtl/fba_fit_div.sv" \
  "$root/rtl/fba_fit.sv" "$root/sim/ICGx2_ASAP7_75t_L.v" "$here/tb_fit.sv" > "$work/build.log"
"$work/obj/tb_fit" +cases="$work/cases.txt" +seed="$seed" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
