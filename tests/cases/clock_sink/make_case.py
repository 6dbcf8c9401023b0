#!/usr/bin/env python3
"""Copy of a netlist with one register of clk clocked late through extra buffers, or not clocked at all."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--buffers", type=int, default=12)
parser.add_argument("--open", action="store_true", help="leave the clock pin on an undriven net instead")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# First register of the core clock, away from the fabric clock's tree
pattern = re.compile(r"((?:SDFH|DFFHQN)\w*\s+\S+\s*\([^;]*?\.CLK\()([^)\s]+)(\))", re.S)
match = next((item for item in pattern.finditer(text) if "hclk" not in item.group(2)), None)
if not match:
    sys.exit("make_case: no register clock pin of clk found")
clock_net = match.group(2)

chain = []
previous = clock_net
if args.open:
    previous = "open_clock"
    chain.append(f"  wire {previous};\n")
for index in range(0 if args.open else args.buffers):
    net = f"late_clock_{index}"
    chain.append(f"  wire {net};\n  BUFx2_ASAP7_75t_L late_buffer_{index} (.A({previous}), .Y({net}));\n")
    previous = net
text = text[:match.start()] + match.group(1) + previous + match.group(3) + text[match.end():]
end = text.rindex("endmodule")
text = text[:end] + "".join(chain) + text[end:]

with open(args.out, "w") as handle:
    handle.write(text)
if args.open:
    print(f"make_case: register on {clock_net} moved to an undriven net in {args.out}")
else:
    print(f"make_case: register on {clock_net} moved behind {args.buffers} buffers in {args.out}")
