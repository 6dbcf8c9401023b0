#!/usr/bin/env python3
"""Copy of a netlist in which the flop that drives irq takes an undriven net, as an unreset flop would."""
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "tests/scan"))
sys.path.insert(0, str(root / "scripts"))
import chains  # noqa: E402
import netlist  # noqa: E402

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2]).resolve()
out.parent.mkdir(parents=True, exist_ok=True)
models = out.parent / "cells.v"
own = [str(path) for path in sorted((root / "sim").glob("*.v"))]
subprocess.run([sys.executable, str(root / "scripts/cell_models.py"), "--out", str(models), "--own", *own],
               check=True)

# Back from irq through buffers and inverters to its flop
module = netlist.read(source)["fba"]
nets = chains.Nets(module, chains.output_pins([str(models), *own]))
net = nets.find("irq")
for _ in range(8):
    inst, _ = nets.driver.get(net, (None, None))
    if inst is None or "D" in inst.pins or "SI" in inst.pins:
        break
    net = nets.find(inst.pins["A"][0])
if inst is None or "D" not in inst.pins:
    sys.exit("make_netlist_case: no flop found behind irq")

text = source.read_text()
start = re.search(r"(?<![\w.$\[\]])\\?" + re.escape(inst.name) + r"\s*\(", text)
end = text.index(";", start.end())
statement, count = re.subn(r"\.D\([^)]*\)", ".D(irq_floating)", text[start.start():end])
if count != 1:
    sys.exit(f"make_netlist_case: {inst.name} has {count} D connections")
text = text[:start.start()] + statement + text[end:]
last = text.rindex("endmodule")
out.write_text(text[:last] + "  wire irq_floating;\n" + text[last:])
print(f"make_netlist_case: D of {inst.name} left floating in {out}")
