# After detailed placement: spare flops' clock pins to their cluster's tie-low net
set block [ord::get_db_block]
set tied_clocks 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster] && [string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] connect [$block findNet spare_${cluster}_low]
    incr tied_clocks
  }
}
puts "spares: $tied_clocks spare flop clock pins tied low"
