#!/usr/bin/env python3
"""Simulation models of the asap7 cells in every threshold flavour, from the platform's RVT models."""
import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--own", nargs="*", default=[], help="own models, whose cells are left out here")
    parser.add_argument("--clock-to-q", type=float, default=0.010, help="flop output delay in ns")
    args = parser.parse_args()

    own = set()
    for path in args.own:
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # The platform's dff.v repeats three flops of the SEQ file for another simulator, so it is skipped.
    sources = sorted(name for name in os.listdir(args.models)
                     if name.endswith(".v") and name not in ("dff.v",))
    primitives = {}
    modules = []
    for name in sources:
        with open(os.path.join(args.models, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
            elif block_name.endswith("_ASAP7_75t_R"):
                text_of_cell = match.group(0)
                # The models have no delay, so a flop behind a clock gate or a buffer of the tree would see its
                # neighbour's new output in the same edge. A small clock-to-output delay on every flop avoids it.
                if re.search(r"^\s*altos_dff\s*\(", text_of_cell, re.M):
                    text_of_cell = re.sub(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({args.clock_to_q:g}) (\2,",
                                          text_of_cell, flags=re.M)
                modules.append((block_name, text_of_cell))
    if not modules:
        sys.exit(f"cell_models: no cell models found in {args.models}")

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for flavour in FLAVOURS:
            for name, text in modules:
                renamed = name[:-len("_R")] + "_" + flavour
                if renamed in own:
                    continue
                out.write(text.replace(name, renamed, 1) + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
