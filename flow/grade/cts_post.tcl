# After the clock tree: release 1.2's steps, then a setup repair that may take SLVT
source $::env(FBA_ROOT)/flow/cts_post.tcl

# Spare flops' clock pins to their cluster's tie-low net
set tied_clocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster] && [string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] connect [[ord::get_db_block] findNet spare_${cluster}_low]
    incr tied_clocks
  }
}
puts "spares: $tied_clocks spare flop clock pins tied low"
source $::env(FBA_ROOT)/flow/grade/slvt.tcl
estimate_parasitics -placement
repair_cells_slvt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_cells_barred
detailed_placement
global_connect
check_placement -verbose
slvt_share "clock tree repair"
