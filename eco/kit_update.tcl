# Kit update ECO on the signed-off database: banned cells resized, timing repaired at the new wire capacitance

set start_dir $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(KIT_DIR)
set corners {slow fast}
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

# Libraries, database and constraints
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Extraction with the updated rules into each corner
proc extract {name keep} {
  foreach corner $::corners {
    set spef $::eco_dir/$name\_$corner.spef
    extract_parasitics -ext_model_file $::kit_dir/rcx_$corner.rules
    write_spef $spef
    read_spef -corner $corner $spef
    if {!$keep} {
      file delete $spef
    }
  }
}

proc report_timing_state {label} {
  foreach corner $::corners {
    puts [format "eco: %-8s %-4s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "eco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
    violations"
}

# Banned cells and their next size
set replacement [dict create]
set file [open $kit_dir/banned.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  dict set replacement [lindex $line 0] [lindex $line 1]
}
close $file
set banned_libcells {}
foreach cell [dict keys $replacement] {
  lappend banned_libcells {*}[get_lib_cells -quiet */$cell]
}
set_dont_use [concat $banned_libcells [get_lib_cells -quiet $::env(DONT_USE_CELLS)]]

proc banned_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::replacement [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Start state, for the report of changes
set start_state [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![physical $master]} {
    dict set start_state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set banned_before [banned_instances]
puts "eco: [llength $banned_before] banned instances in the signed-off database"
extract start 0
report_timing_state start

# Edit session
remove_fillers
global_route -start_incremental

# Banned cells to their next size
# Every instance is swapped, clock tree and dont_touch cells included, since the kit no longer has the cell.
set resized_banned 0
foreach inst $banned_before {
  set old [[$inst getMaster] getName]
  set new [$db findMaster [dict get $replacement $old]]
  if {$new eq "NULL"} {
    puts "eco: error, no master [dict get $replacement $old] for [$inst getName]"
    exit 1
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $touch
  incr resized_banned
}
puts "eco: $resized_banned banned instances resized"
report_timing_state resized

# Timing and limits at both corners
# Logic stays as it is: no pin swaps, clones or removed buffers, so the frozen comparison sees only sizes and buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
report_timing_state repaired

# Legal places for new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_state $name] &&
      [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set touched [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $start_state $name]} {
    lassign [dict get $start_state $name] old x y orient
    if {$old eq [$master getName] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] &&
        [$master getWidth] == [[$db findMaster $old] getWidth] &&
        [pin_shapes $master] eq [pin_shapes [$db findMaster $old]]} {
      continue
    }
  }
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed, [dict size $touched] nets to route"
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

if {[info exists ::env(ECO_POST_TCL)] && $::env(ECO_POST_TCL) ne ""} {
  source $::env(ECO_POST_TCL)
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result at the new capacitance
extract 6_final 1
report_timing_state final
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
set banned_after [banned_instances]
puts "eco: [llength $banned_after] banned instances after the ECO"
foreach inst [lrange $banned_after 0 19] {
  puts "eco: banned [$inst getName] [[$inst getMaster] getName]"
}

# Report of changed instances
set resized {}
set added {}
set removed {}
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_state $name]} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      } else {
        lappend inputs [$net getName]
      }
    }
    lappend added [list $name [$master getName] [join $inputs ,] [join $outputs ,]]
    continue
  }
  lassign [dict get $start_state $name] old x y orient
  if {$old ne [$master getName]} {
    set cause [expr {[dict exists $replacement $old] ? "banned" : "repair"}]
    lappend resized [list $name $old [$master getName] $cause]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name state} $start_state {
  if {![dict exists $present $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}
set banned_resized [llength [lsearch -all -index 3 $resized banned]]
set file [open $eco_dir/changes.txt w]
puts $file "# Instances changed by the kit update ECO (fill, taps and decaps aside)"
puts $file "# resized NAME OLD NEW CAUSE; added NAME MASTER INPUT_NETS OUTPUT_NETS; removed NAME MASTER"
puts $file "# nets_touched counts the nets of new, moved and repinned cells, whose wires the ECO took off"
foreach entry $resized {
  puts $file "resized [join $entry]"
}
foreach entry $added {
  puts $file "added [join $entry]"
}
foreach entry $removed {
  puts $file "removed [join $entry]"
}
set summary [list banned_before [llength $banned_before] banned_after [llength $banned_after] \
  cells_resized [llength $resized] resized_banned $banned_resized \
  resized_repair [expr {[llength $resized] - $banned_resized}] cells_added [llength $added] \
  cells_removed [llength $removed] cells_moved $moved nets_touched [dict size $touched]]
foreach {key value} $summary {
  puts $file "count $key $value"
  puts "eco: count $key $value"
}
close $file

# Database, layout and netlist
write_db $eco_dir/6_final.odb
write_sdc $eco_dir/6_final.sdc
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[physical $master]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $eco_dir/6_final.v

# Obstructions on routing layers are taken out of the DEF, as in the flow's final stage
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $eco_dir/6_final.def
exit 0
