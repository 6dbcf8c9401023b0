# After global placement
source $::env(FBA_ROOT)/flow/scan_stitch.tcl
source $::env(FBA_ROOT)/flow/grade/spares.tcl

