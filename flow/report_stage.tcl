# Slack and area of one stage's database at both corners, for the run table
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(FBA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed databases are extracted, earlier ones estimated from placement
if {$::env(ROUTED)} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "report: $corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
  puts "report: $corner hold wns [worst_slack -min -corner $corner] tns [total_negative_slack -min -corner $corner]"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_clock_skew
report_design_area
