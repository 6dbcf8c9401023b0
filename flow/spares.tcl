# Spare cell clusters for later functional changes
# About 0.5% of the cells, in clusters on a 40 um grid clear of the macros, each behind its own tie-low cell.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {40 * $micron}]
set kinds {NAND2x2 NOR2x2 AND2x2 OR2x2 INVx2 BUFx4 AO22x2 OA22x2 MAJx2}

# Grid points outside the macros and their halos
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {4 * $micron}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set clear 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set clear 0
      }
    }
    if {$clear} {
      lappend points [list $x $y]
    }
  }
}

# Cluster size from the cell count
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set per_cluster [expr {max([llength $kinds], int(ceil(0.005 * $cells / max(1, [llength $points]))))}]

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares {}
set cluster 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  set tied [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $tied
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares [$tie getName]
  for {set index 0} {$index < $per_cluster} {incr index} {
    set kind [lindex $kinds [expr {$index % [llength $kinds]}]]
    set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] "spare_${cluster}_$index"]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tied
      }
    }
    $spare setLocation [expr {$x + ($index % 5) * int(1.5 * $micron)}] [expr {$y + ($index / 5) * int(0.27 * $micron)}]
    $spare setPlacementStatus PLACED
    lappend spares [$spare getName]
  }
  incr cluster
}

# Supplies, and kept through repair
global_connect
set_dont_touch [get_cells $spares]
puts "spares: $cluster clusters of $per_cluster cells"
