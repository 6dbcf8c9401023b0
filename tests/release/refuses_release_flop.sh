#!/bin/bash
# The bench's axi_release_low assertion must fail when any AXI valid or ready flop is 1 as rst_n rises
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RELEASE_WORK:-$root/build/checks/release_refuses}
threads=${THREADS:-4}
test_args="+test=reset_core +period_ns=0.909 +watchdog_us=100"
cd "$root"

# Bad RTL and the bench built on it, with long processes compiled unoptimised
rm -rf "$work"
mkdir -p "$work"
python3 tests/cases/release_flop/make_case.py "$work/case" || { echo "FAIL refuses: no bad RTL was written"; exit 1; }
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
sources=$(sed "s|rtl/|$work/case/rtl/|g" <<< "$sources")
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 --top-module fba_tb -Itb -Mdir "$work/obj" -o bench \
  "$work"/case/sim/*.v $sources > "$work/build.log" 2>&1 &&
  make -s -C "$work/obj" -f Vfba_tb.mk -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL refuses: the bench did not build, see $work/build.log"
  exit 1
fi

# Unchanged reset values: the run must pass and the assertion stay silent
status=0
"$work/obj/bench" $test_args > "$work/none.log" 2>&1
if ! grep -q "^BENCH PASS" "$work/none.log" || grep -q "^BENCH FAIL\|axi_release_low" "$work/none.log"; then
  echo "FAIL refuses: the bench fails on the copy with no flop set, see $work/none.log"
  status=1
fi

# One flop at a time held at 1, which the assertion must name by its port's bit
for flop in ar_valid:10000 r_ready:01000 aw_valid:00100 w_valid:00010 b_ready:00001; do
  name=${flop%%:*}
  bits=${flop##*:}
  log=$work/$name.log
  timeout 120 "$work/obj/bench" $test_args "+set_$name" > "$log" 2>&1
  if grep -q "axi_release_low: .* = $bits in the cycle rst_n rose" "$log" && grep -q "^BENCH FAIL" "$log"; then
    echo "$name held at 1: $(grep -c "axi_release_low" "$log") releases refused"
  else
    echo "FAIL refuses: $name held at 1 through rst_n passed the release check, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS refuses: the release check fails for each of the five flops held at 1"
fi
exit $status
