# Sign-off configuration of the kit update ECO on the frozen design
include = ["signoff/fba.limits.toml", "signoff/fba_common.toml"]
design = "design.json"
patience = 3

# The ECO changes no function, so the frozen design's synthesized netlist stands
[files]
synth = "build/flow/results/asap7/fba/base/1_2_yosys.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# The kit update's extraction rules, with more wire capacitance on M1 to M7
[[corner]]
name = "SS"
rcx = "build/kit/rcx_slow.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_typical.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_fast.rules"

# The ECO starts from the signed-off layout, which make copies beside it
[frozen]
start = "build/eco/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update bans the smallest buffers, inverters and XOR2 and XNOR2 cells and raises wire capacitance, so cells are resized and hold buffers added on the routed layout"
