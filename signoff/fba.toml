# Sign-off configuration of the frozen design
include = "signoff/fba.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/fba/base/1_2_yosys.v"
def = "build/flow/results/asap7/fba/base/6_final.def"
gds = "build/flow/results/asap7/fba/base/6_final.gds"

# functional mode first
[[mode]]
name = "func"
sdc = ["constraints/fba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fba_shift.sdc"]

# own simulation models: plain writes, where the kit's models OR them
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by placement"

# reset ports reach the other domain through the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset enters the other domain through an asynchronously asserting synchronizer"

# Ports that the specification gives no budget: resets and scan in their own domain's budget, every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
