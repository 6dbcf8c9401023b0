# Sign-off configuration of the frozen design
include = ["signoff/fba.limits.toml", "signoff/fba_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/fba/base/1_2_yosys.v"
def = "build/flow/results/asap7/fba/base/6_final.def"
gds = "build/flow/results/asap7/fba/base/6_final.gds"
