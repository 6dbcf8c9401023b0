# Timing repair on the routed layout
# The router's wires load the clock and the scan paths more than the estimates of the tree stage, which left
# hold misses of a few ps at the fast corner. The repair extracts with the platform's rules, mends setup and hold
# with a margin for the sign-off extraction, and routes its changes. In the speed grade the platform is the kit
# update's copy, so these are its rules.
repair_routed_timing -setup_margin 20 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
