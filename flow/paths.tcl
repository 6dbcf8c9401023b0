# Endpoint slack of one stage's database at the slow corner, for the timing plan
# of the speed grade (scripts/timing_families.py groups them by unit and path family)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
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

set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 50}]
set out [open $::env(PATHS_FILE) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tlogic_levels"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set levels [expr {[llength [get_property $path points]] / 2}]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d" $slack $start $end $start_clock $end_clock $levels]
  incr count
}
close $out
puts "paths: $count endpoints with slack below $limit ps written to $::env(PATHS_FILE)"
puts "paths: worst [worst_slack -max] ps, total [total_negative_slack -max] ps"
