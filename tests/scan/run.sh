#!/bin/sh
# Scan shift simulation of a stitched netlist: run.sh NETLIST [WORK_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
work=${2:-$root/build/checks/scan}
threads=${THREADS:-4}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
cd "$work"

# Cell models from Liberty
# Their flops are plain nonblocking registers, so the shift needs no clock-to-output delay and Verilator builds
# them far faster than the kit's table models. The clock gate and the SRAMs come from sim/.
reads=""
for lib in $(ls "$libs"/asap7sc7p5t_*_TT_nldm_2*.lib* | grep -E "_(LVT|RVT|SLVT)_" | grep -v 250407); do
  reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
done
yosys -q -p "$reads write_verilog -noattr cells.v" > yosys.log 2>&1 || { cat yosys.log; exit 1; }
for flavour in R L SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_$flavour; endmodule"
  done
done >> cells.v

# The trace's failures are reported after the shift, which judges every chain on its own
status=0
python3 "$root/tests/scan/chains.py" "$netlist" --models cells.v "$root"/sim/*.v --include chains.svh || status=1

verilator --binary --timing -j "$threads" -CFLAGS -O0 --x-assign unique --x-initial unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -I"$work" --top-module scan_tb -o scan_sim \
  "$root/tests/scan/scan_tb.sv" "$netlist" cells.v "$root"/sim/*.v > verilator.log 2>&1 || \
  { tail -20 verilator.log; echo "FAIL scan: the netlist did not compile"; exit 1; }
./obj_dir/scan_sim +verilator+rand+reset+2 +verilator+seed+${SEED:-1} || status=1

if [ $status -ne 0 ]; then
  echo "FAIL scan: $netlist"
fi
exit $status
