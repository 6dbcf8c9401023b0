#!/bin/bash
# The final netlist's equivalence check must refuse a netlist with one gate changed
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/fba/base/6_final.v}
work=$root/build/checks/equiv_refuses
mkdir -p "$work"

# One NAND2 becomes a NOR2
python3 - "$netlist" "$work/bad.v" <<'PY' || { echo "FAIL refuses: no bad netlist was written"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"\bNAND2x[12]_ASAP7_75t_[LR]\b", text)
if not match:
    sys.exit("no NAND2 cell to change")
cell = match.group(0)
text = text[:match.start()] + cell.replace("NAND2", "NOR2") + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"changed the first {cell} to {cell.replace('NAND2', 'NOR2')}")
PY

# The check must fail, and say so
make -C "$root" --no-print-directory check-equiv_final EQUIV_NETLIST="$work/bad.v" CHECKS="$work" THREADS="${THREADS:-4}"
if [ $? -eq 0 ] || ! grep -q "^FAIL equiv:" "$work/equiv_final.log"; then
  echo "FAIL refuses: the changed netlist passed the equivalence check"
  exit 1
fi
echo "PASS refuses: the changed netlist fails the equivalence check"
