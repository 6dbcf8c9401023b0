# Feed points of the grid for the drop analysis: the top's bumps stand 21.6 um apart across the M9 straps and
# 43.2 um along them, so every second strap of a net is fed
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {43.2 * $micron}]
set out [open $::env(SOURCES_FILE) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps $wire
      }
    }
  }
  set first [tcl::mathfunc::min {*}[lmap wire $straps { expr {([$wire xMin] + [$wire xMax]) / 2} }]]
  set column [expr {round(21.6 * $micron)}]
  foreach wire $straps {
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    if {($x - $first) % $column} {
      continue
    }
    for {set y [expr {[$wire yMin] + $pitch / 2}]} {$y < [$wire yMax]} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
