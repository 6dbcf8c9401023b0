# Clock tree set-up

# Clock wires are estimated on M5, where the tree routes over the SRAM obstructions
set_wire_rc -clock -layer M5

# Trunk nets on M6 and M7, at 12 ohm/um where M5 has 19
set_routing_layers -clock M6-M7

# SRAM clock pins off the tree
# The builder would put the eight macros on a tree of their own, clocked far from the flops, so they are fed
# from the register tree once it stands.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $::sram_clocks] SRAM clock pins set aside"

