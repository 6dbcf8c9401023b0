# Timing repair on the routed layout, a named step that may take SLVT
# The router's wires load the clock and the scan paths more than the estimates of the tree stage. The repair
# extracts with the platform's rules, which in the speed grade are the kit update's copy, mends setup and hold
# with a margin for the sign-off extraction, and routes its changes.
source $::env(FBA_ROOT)/flow/grade/slvt.tcl
repair_cells_slvt
repair_routed_timing -setup_margin 20 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_cells_barred
slvt_share "routed repair"
