# Sign-off configuration of release 1.2: the band rule as a metal-only ECO on the kit update's layout
include = ["signoff/fba.limits.toml", "signoff/fba_common.toml"]
design = "designs/fba_meco.json"
patience = 3

# The changed RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/meco_synth/fba.v"
def = "build/meco/6_final.def"
gds = "build/meco/6_final.gds"

# The kit update's extraction rules, as for the kit update ECO
[[corner]]
name = "SS"
rcx = "build/kit/rcx_slow.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_typical.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_fast.rules"

# The ECO starts from the kit update's layout, which make copies beside it
[frozen]
start = "build/meco/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
# the layers whose masks the change keeps: the power grid's M8 and M9 with their vias, and V0 under the pins
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]
reason = "the band rule of the range check is built from spare cells that were placed for later changes: only their pins are rewired and the touched nets rerouted, so no cell is added, removed, resized or moved"
