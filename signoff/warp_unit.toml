# Function checks of the warp unit alone: design, bench and mutants
kind = "block"
kit = "asap7"
design = "designs/warp_unit.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# scan_en only rises in shift mode, as in the whole block
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the clock gates' test pins take scan_en, which the scan chains stitched in the layout raise in shift mode only"
