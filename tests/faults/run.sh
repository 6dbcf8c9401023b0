#!/bin/bash
# Refill and result cases of the top-level testbench: run.sh [CASE...], with DESIGN=path/to/design.json for other RTL
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(realpath "${DESIGN:-$root/design.json}")
threads=${THREADS:-4}
cases=${*:-late_beat stray_read tall_frame result_reset}

# The design file names its RTL relative to its checkout, which for designs/NAME.json is the folder above.
design_root=$(dirname "$design")
[ -d "$design_root/rtl" ] || design_root=$(dirname "$design_root")
work=${FAULTS_WORK:-$root/build/faults/$(echo "$design" | md5sum | cut -c1-8)}
mkdir -p "$work"
echo "design $design, work $work"

sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  { echo "FAIL faults: no file list in $design"; exit 1; }
models=$(ls "$design_root"/sim/*.v 2>/dev/null || ls "$root"/sim/*.v)

# Bench built once for all cases
cd "$design_root"
verilator --cc --main --exe --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module fba_tb_faults -I"$root/tb" -Mdir "$work/obj" -o bench \
  --output-split 20000 --output-split-cfuncs 1000 $models $sources "$root/tb/fba_tb_ahb.sv" "$root/tb/fba_tb_axi_mem.sv" "$root/tb/fba_tb_faults.sv" \
  > "$work/build.log" 2>&1 &&
  make -s -C "$work/obj" -f Vfba_tb_faults.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL faults: the bench did not build, see $work/build.log"
  exit 1
fi

# Each case from the bench's checkout, where its data are; a run that ends without PASS fails
cd "$root"
status=0
for case in $cases; do
  log=$work/$case.log
  begin=$(date +%s)
  timeout "${CASE_SECONDS:-600}" "$work/obj/bench" +test=$case +period_ns=0.909 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - begin ))
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS $case ($seconds s)"
  else
    [ $code -eq 124 ] && echo "time-out after $seconds s" >> "$log"
    { grep -m 6 "ERROR" "$log"; grep "no interrupt\|watchdog\|time-out\|Fatal\|%Error" "$log"; } | uniq
    echo "FAIL $case ($seconds s, exit $code), see $log"
    status=1
  fi
done
exit $status
