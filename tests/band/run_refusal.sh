#!/bin/bash
# Band rule cases of the whole block: run_refusal.sh [rtl [DESIGN_JSON] | netlist FILE]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
threads=${THREADS:-4}
bench="$root/tb/fba_tb_ahb.sv $root/tb/fba_tb_axi_mem.sv $root/tests/band/tb_band_refusal.sv"
cd "$root"

case $mode in
  rtl)
    design=${2:-design.json}
    [ -f "$design" ] || { echo "FAIL band refusal: no design file $design"; exit 1; }
    name=$(basename "$design" .json)
    work=${BAND_WORK:-$root/build/band/refusal_$name}
    sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
      { echo "FAIL band refusal: $design holds no file list"; exit 1; }
    models="$root/sim/*.v"
    ;;
  netlist)
    [ $# -ge 2 ] && [ -f "$2" ] || { echo "FAIL band refusal: netlist mode needs a netlist file"; exit 1; }
    netlist=$(realpath "$2")
    work=${BAND_WORK:-$root/build/band/refusal_netlist}
    sources=$netlist
    models="$work/cells.v $root/sim/*.v"
    ;;
  *)
    echo "usage: run_refusal.sh [rtl [DESIGN_JSON] | netlist FILE]"
    exit 1
    ;;
esac
rm -rf "$work"
mkdir -p "$work"

# Cell models from Liberty, as for the scan check, with the clock gate and the SRAMs from sim/
if [ "$mode" = netlist ]; then
  libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  reads=""
  for lib in $(ls "$libs"/asap7sc7p5t_*_TT_nldm_2*.lib* | grep -E "_(LVT|RVT|SLVT)_" | grep -v 250407); do
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
  done
  yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 ||
    { cat "$work/yosys.log"; echo "FAIL band refusal: no cell models"; exit 1; }
  for flavour in R L SL; do
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      echo "module ${cell}_ASAP7_75t_$flavour; endmodule"
    done
  done >> "$work/cells.v"
fi

# The C++ of a netlist is large, so it is compiled without optimisation
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 --top-module tb_band_refusal -I"$root/tb" -Mdir "$work/obj" -o bench \
  $models $sources $bench > "$work/build.log" 2>&1 &&
  make -s -C "$work/obj" -f Vtb_band_refusal.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL band refusal: the bench did not build, see $work/build.log"
  exit 1
fi

# Flops start at random values, as in the top-level runs with random reset
timeout 600 "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$work/run.log" 2>&1
grep -E "^(ERROR|W2|k = 1/64|band refusal)" "$work/run.log"
if grep -q "^BENCH PASS" "$work/run.log"; then
  echo "PASS band refusal ($mode${design:+ $design}${netlist:+ $netlist})"
  exit 0
fi
echo "FAIL band refusal ($mode${design:+ $design}${netlist:+ $netlist}), see $work/run.log"
exit 1
