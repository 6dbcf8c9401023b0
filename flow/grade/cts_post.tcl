# After the clock tree: release 1.2's steps, then a setup repair that may take SLVT

# Spare flops' clock pins set aside, since release 1.2's steps trace every net that reaches a clock pin up to a
# clock buffer or gate and stop on a tie cell
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lappend spare_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

source $::env(FBA_ROOT)/flow/cts_post.tcl

foreach entry $spare_clocks {
  lassign $entry pin net
  $pin connect $net
}
puts "spares: [llength $spare_clocks] spare flop clock pins tied low again"
source $::env(FBA_ROOT)/flow/grade/slvt.tcl
estimate_parasitics -placement
source $::env(FBA_CTS_REPAIR)
detailed_placement
global_connect
check_placement -verbose
slvt_share "clock tree repair"
