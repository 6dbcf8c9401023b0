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

# Feed points of the SoC's supply bumps on the M9 straps, as make power-sources writes them from the floorplan
[power]
sources.VDD = [["M9", 334.160, 23.751], ["M9", 334.160, 66.951], ["M9", 334.160, 110.151], ["M9", 334.160, 153.351], ["M9", 334.160, 196.551], ["M9", 312.560, 23.751], ["M9", 312.560, 66.951], ["M9", 312.560, 110.151], ["M9", 312.560, 153.351], ["M9", 312.560, 196.551], ["M9", 290.960, 23.751], ["M9", 290.960, 66.951], ["M9", 290.960, 110.151], ["M9", 290.960, 153.351], ["M9", 290.960, 196.551], ["M9", 269.360, 23.751], ["M9", 269.360, 66.951], ["M9", 269.360, 110.151], ["M9", 269.360, 153.351], ["M9", 269.360, 196.551], ["M9", 247.760, 23.751], ["M9", 247.760, 66.951], ["M9", 247.760, 110.151], ["M9", 247.760, 153.351], ["M9", 247.760, 196.551], ["M9", 226.160, 23.751], ["M9", 226.160, 66.951], ["M9", 226.160, 110.151], ["M9", 226.160, 153.351], ["M9", 226.160, 196.551], ["M9", 204.560, 23.751], ["M9", 204.560, 66.951], ["M9", 204.560, 110.151], ["M9", 204.560, 153.351], ["M9", 204.560, 196.551], ["M9", 182.960, 23.751], ["M9", 182.960, 66.951], ["M9", 182.960, 110.151], ["M9", 182.960, 153.351], ["M9", 182.960, 196.551], ["M9", 161.360, 23.751], ["M9", 161.360, 66.951], ["M9", 161.360, 110.151], ["M9", 161.360, 153.351], ["M9", 161.360, 196.551], ["M9", 139.760, 23.751], ["M9", 139.760, 66.951], ["M9", 139.760, 110.151], ["M9", 139.760, 153.351], ["M9", 139.760, 196.551], ["M9", 118.160, 23.751], ["M9", 118.160, 66.951], ["M9", 118.160, 110.151], ["M9", 118.160, 153.351], ["M9", 118.160, 196.551], ["M9", 96.560, 23.751], ["M9", 96.560, 66.951], ["M9", 96.560, 110.151], ["M9", 96.560, 153.351], ["M9", 96.560, 196.551], ["M9", 74.960, 23.751], ["M9", 74.960, 66.951], ["M9", 74.960, 110.151], ["M9", 74.960, 153.351], ["M9", 74.960, 196.551], ["M9", 53.360, 23.751], ["M9", 53.360, 66.951], ["M9", 53.360, 110.151], ["M9", 53.360, 153.351], ["M9", 53.360, 196.551], ["M9", 31.760, 23.751], ["M9", 31.760, 66.951], ["M9", 31.760, 110.151], ["M9", 31.760, 153.351], ["M9", 31.760, 196.551], ["M9", 10.160, 23.751], ["M9", 10.160, 66.951], ["M9", 10.160, 110.151], ["M9", 10.160, 153.351], ["M9", 10.160, 196.551]]
sources.VSS = [["M9", 331.560, 23.751], ["M9", 331.560, 66.951], ["M9", 331.560, 110.151], ["M9", 331.560, 153.351], ["M9", 331.560, 196.551], ["M9", 309.960, 23.751], ["M9", 309.960, 66.951], ["M9", 309.960, 110.151], ["M9", 309.960, 153.351], ["M9", 309.960, 196.551], ["M9", 288.360, 23.751], ["M9", 288.360, 66.951], ["M9", 288.360, 110.151], ["M9", 288.360, 153.351], ["M9", 288.360, 196.551], ["M9", 266.760, 23.751], ["M9", 266.760, 66.951], ["M9", 266.760, 110.151], ["M9", 266.760, 153.351], ["M9", 266.760, 196.551], ["M9", 245.160, 23.751], ["M9", 245.160, 66.951], ["M9", 245.160, 110.151], ["M9", 245.160, 153.351], ["M9", 245.160, 196.551], ["M9", 223.560, 23.751], ["M9", 223.560, 66.951], ["M9", 223.560, 110.151], ["M9", 223.560, 153.351], ["M9", 223.560, 196.551], ["M9", 201.960, 23.751], ["M9", 201.960, 66.951], ["M9", 201.960, 110.151], ["M9", 201.960, 153.351], ["M9", 201.960, 196.551], ["M9", 180.360, 23.751], ["M9", 180.360, 66.951], ["M9", 180.360, 110.151], ["M9", 180.360, 153.351], ["M9", 180.360, 196.551], ["M9", 158.760, 23.751], ["M9", 158.760, 66.951], ["M9", 158.760, 110.151], ["M9", 158.760, 153.351], ["M9", 158.760, 196.551], ["M9", 137.160, 23.751], ["M9", 137.160, 66.951], ["M9", 137.160, 110.151], ["M9", 137.160, 153.351], ["M9", 137.160, 196.551], ["M9", 115.560, 23.751], ["M9", 115.560, 66.951], ["M9", 115.560, 110.151], ["M9", 115.560, 153.351], ["M9", 115.560, 196.551], ["M9", 93.960, 23.751], ["M9", 93.960, 66.951], ["M9", 93.960, 110.151], ["M9", 93.960, 153.351], ["M9", 93.960, 196.551], ["M9", 72.360, 23.751], ["M9", 72.360, 66.951], ["M9", 72.360, 110.151], ["M9", 72.360, 153.351], ["M9", 72.360, 196.551], ["M9", 50.760, 23.751], ["M9", 50.760, 66.951], ["M9", 50.760, 110.151], ["M9", 50.760, 153.351], ["M9", 50.760, 196.551], ["M9", 29.160, 23.751], ["M9", 29.160, 66.951], ["M9", 29.160, 110.151], ["M9", 29.160, 153.351], ["M9", 29.160, 196.551], ["M9", 7.560, 23.751], ["M9", 7.560, 66.951], ["M9", 7.560, 110.151], ["M9", 7.560, 153.351], ["M9", 7.560, 196.551]]
