#!/usr/bin/env python3
"""Copy of the RTL whose AXI valid and ready flops can each be held at 1 through rst_n."""
import pathlib
import re
import shutil
import sys

root = pathlib.Path(__file__).resolve().parents[3]
target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/checks/release_flop"

if target.exists():
    shutil.rmtree(target)
shutil.copytree(root / "rtl", target / "rtl")
shutil.copytree(root / "sim", target / "sim")

# The plusarg +set_NAME replaces the flop's reset value, so one build serves every flop and the RTL as it is
flops = {"fba_axi_rd.sv": ["ar_valid", "r_ready"], "fba_axi_wr.sv": ["aw_valid", "w_valid", "b_ready"]}
for name, registers in flops.items():
    unit = target / "rtl" / name
    text = unit.read_text()
    for register in registers:
        pattern = r"(if \(!rst_n\) begin\n(?:[^\n]*<=[^\n]*\n)*?\s*" + register + r"\s*<= )1'b0;"
        text, count = re.subn(pattern, r'\g<1>' + f'1\'($test$plusargs("set_{register}"));', text)
        if count != 1:
            sys.exit(f"make_case: the reset of {register} was found {count} times in {unit}, expected once")
    unit.write_text(text)
print(f"make_case: {target} holds the RTL with +set_NAME for " + ", ".join(sum(flops.values(), [])))
