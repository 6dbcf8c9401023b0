# Feed points of the grid for the drop analysis: the top feeds every M9 strap every 43.2 um along it
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {43.2 * $micron}]
set out [open $::env(SOURCES_FILE) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      for {set y [expr {[$wire yMin] + $pitch / 2}]} {$y < [$wire yMax]} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
