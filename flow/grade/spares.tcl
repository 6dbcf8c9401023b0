# Spare cell clusters for later functional changes
# About 0.5% of the cells, flops among them. Clusters stand on a 40 um grid clear of the macros, and further
# clusters stand where the control registers are densest, so that a metal-only change finds spares within some
# 30 um of the registers it joins. Each cluster has its own tie-low cell, and every input of a spare is tied. The
# flops' clock pins are tied after detailed placement (flow/grade/detail_place_post.tcl), since the placer's
# legalization and mirroring would otherwise pull the flops towards their tie cells. The logic spares are
# dont_touch; the flops are left free, since the tree builder stops on a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {40 * $micron}]
set kinds {NAND2x2 NOR2x2 AND2x2 OR2x2 INVx2 BUFx4 AO22x2 OA22x2 MAJx2 DFFHQNx1}
set control_units {u_ctrl. u_cdc. u_regs. u_warp.u_plan. u_warp.u_fetch. u_axi_rd. u_axi_wr. u_match.u_block_task.
  u_match.u_window_task. u_match.u_search_task. u_pyr. u_fit.}
set control_clusters 24

# Keep-outs: the macros and their halos
set core [$block getCoreArea]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {4 * $micron}]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Grid points
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[clear_of_macros $x $y]} {
      lappend points [list $x $y grid]
    }
  }
}

# Control register density on a 10 um raster, counted over 30 um squares
set cell [expr {10 * $micron}]
set density [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] eq "CORE"} {
    incr cells
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set control 0
  foreach prefix $control_units {
    if {[string first $prefix $name] == 0 && ![string match u_pyr.u_div* $name] && ![string match u_fit.u_div* $name]} {
      set control 1
    }
  }
  if {!$control} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr density "[expr {int(($x - [$core xMin]) / $cell)}] [expr {int(($y - [$core yMin]) / $cell)}]"
}

# Densest squares first, each at least 30 um from the clusters taken before
set scores {}
set columns [expr {int(([$core xMax] - [$core xMin]) / $cell)}]
set rows [expr {int(([$core yMax] - [$core yMin]) / $cell)}]
for {set i 1} {$i < $columns - 1} {incr i} {
  for {set j 1} {$j < $rows - 1} {incr j} {
    set count 0
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set key "[expr {$i + $di}] [expr {$j + $dj}]"
        if {[dict exists $density $key]} {
          incr count [dict get $density $key]
        }
      }
    }
    if {$count > 0} {
      lappend scores [list $count $i $j]
    }
  }
}
set taken {}
foreach score [lsort -integer -decreasing -index 0 $scores] {
  if {[llength $taken] >= $control_clusters} {
    break
  }
  lassign $score count i j
  set x [expr {[$core xMin] + $i * $cell + $cell / 2}]
  set y [expr {[$core yMin] + $j * $cell + $cell / 2}]
  if {![clear_of_macros $x $y]} {
    continue
  }
  set near 0
  foreach point [concat $points $taken] {
    lassign $point px py
    if {abs($px - $x) < 30 * $micron && abs($py - $y) < 30 * $micron && [lindex $point 2] ne "grid"} {
      set near 1
    }
  }
  if {!$near} {
    lappend taken [list $x $y control]
  }
}
set points [concat $points $taken]

# Cluster size from the cell count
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
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $tied
      }
    }
    $spare setLocation [expr {$x + ($index % 5) * int(1.5 * $micron)}] [expr {$y + ($index / 5) * int(0.27 * $micron)}]
    $spare setPlacementStatus PLACED
    if {![string match DFF* $kind]} {
      lappend spares [$spare getName]
    }
  }
  incr cluster
}

# Supplies, and kept through repair
global_connect
set_dont_touch [get_cells $spares]
puts "spares: $cluster clusters ([llength $taken] at control registers) of $per_cluster cells"
