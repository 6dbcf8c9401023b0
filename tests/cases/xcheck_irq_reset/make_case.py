#!/usr/bin/env python3
"""Copy of the RTL in which the control unit's interrupt flop loses its reset."""
import pathlib
import re
import shutil
import sys

root = pathlib.Path(__file__).resolve().parents[3]
target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/checks/xcheck_irq_reset"

if target.exists():
    shutil.rmtree(target)
shutil.copytree(root / "rtl", target / "rtl")
shutil.copytree(root / "sim", target / "sim")
shutil.copytree(root / "scripts", target / "scripts")
shutil.copy(root / "design.json", target / "design.json")

unit = target / "rtl/fba_ctrl.sv"
text = unit.read_text()
changed, count = re.subn(r"(if \(!rst_n\) begin\s*\n\s*)irq <= 1'b0;", r"\1irq <= irq;", text)
if count != 1:
    sys.exit(f"make_case: the reset of irq was found {count} times in {unit}, expected once")
unit.write_text(changed)
print(f"make_case: {target} holds the RTL with irq not reset")
