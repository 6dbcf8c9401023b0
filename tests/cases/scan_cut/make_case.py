#!/usr/bin/env python3
"""Copy of a stitched netlist with one link of a scan chain cut, or one scan flop's SE tied low."""
import argparse
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "tests/scan"))
sys.path.insert(0, str(root / "scripts"))
import chains  # noqa: E402
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--enable", action="store_true", help="tie SE low instead of cutting SI")
args = parser.parse_args()

# The middle flop of the chain, found by the same trace as the check's
out = pathlib.Path(args.out).resolve()
out.parent.mkdir(parents=True, exist_ok=True)
models = out.parent / "cells.v"
subprocess.run([sys.executable, str(root / "scripts/cell_models.py"), "--out", str(models), "--own",
                *map(str, sorted((root / "sim").glob("*.v")))], check=True)
module = netlist.read(args.netlist)["fba"]
nets = chains.Nets(module, chains.output_pins([str(models), *map(str, sorted((root / "sim").glob("*.v")))]))
ports = {f"scan_out[{chain}]": nets.find(f"scan_out[{chain}]") for chain in range(chains.CHAINS)}
length, _, members, error = chains.trace(nets, args.chain, ports)
if error:
    sys.exit(f"make_case: chain {args.chain} of the input is already broken: {error}")
victim = members[len(members) // 2]

text = pathlib.Path(args.netlist).read_text()
start = re.search(r"(?<![\w.$\[\]])\\?" + re.escape(victim) + r"\s*\(", text)
if not start:
    sys.exit(f"make_case: instance {victim} not found in the text")
end = text.index(";", start.end())
statement = text[start.start():end]
pin = "SE" if args.enable else "SI"
changed, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", statement)
if count != 1:
    sys.exit(f"make_case: {victim} has {count} {pin} connections")
out.write_text(text[:start.start()] + changed + text[end:])
print(f"make_case: {pin} of {victim}, flop {len(members) // 2 + 1} of {length} in chain {args.chain}, tied low in {out}")
