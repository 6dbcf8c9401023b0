#!/bin/bash
# The floorplan check must refuse a layout with u_win1 turned R180, u_line 5 um from the north edge, an AXI
# read pin on the west edge and the clock on M4
cd "$(dirname "$0")/../.."
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
case=tests/cases/floorplan_bad
report=$(python3 scripts/check_floorplan.py --def $case/fba.def --floorplan $case/floorplan.json \
  --config flow/config.mk --limits signoff/fba.limits.toml \
  --lef $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $lef/fakeram7_64x256.lef)
status=$?
echo "$report"

missed=0
for expected in "u_match.u_win1.u_macro: orientation S" "u_pyr.u_line.u_macro: 5.00 um from the north edge" \
                "pin m_axi_araddr\[0\]: AXI read" "pin clk: on M4"; do
  if ! grep -q "$expected" <<< "$report"; then
    echo "not reported: $expected"
    missed=1
  fi
done
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
  echo "the floorplan check let the bad floorplan through"
  exit 1
fi
echo "the floorplan check refuses the bad floorplan, as it must"
