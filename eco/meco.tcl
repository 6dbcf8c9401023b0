# Metal-only functional ECO: the band rule on spare cells, rewired and rerouted on the kit update's database

set start_dir $::env(MECO_START)
set meco_dir $::env(MECO_DIR)
set kit_dir $::env(KIT_DIR)
set corners {slow fast}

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

proc extract {name} {
  foreach corner $::corners {
    set spef $::meco_dir/$name\_$corner.spef
    extract_parasitics -ext_model_file $::kit_dir/rcx_$corner.rules
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc report_timing_state {label} {
  foreach corner $::corners {
    puts [format "meco: %-8s %-4s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "meco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
    fanout [sta::max_fanout_violation_count] violations"
}

proc fail {message} {
  puts "meco: error, $message"
  exit 1
}

# Start state: every cell's type and place, and every net's pins
set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set start_pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
set spare_start [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} {
    dict lappend spare_start "[[$inst getMaster] getName] $cluster" [$inst getName]
  }
}

# Registers by their RTL name, the synthesis suffix after $ left off
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}
proc register_qn {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  set iterm [[dict get $::registers $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "register $name has no QN net"
  }
  return [$iterm getNet]
}

# Port bindings: inputs are register outputs, and pass_n is the net that the map names, whose loads the patch's
# output takes over
set port_nets [dict create]
set file [open $::env(MECO_PORTS)]
foreach line [split [read $file] "\n"] {
  set words [split [string trim [lindex [split $line "#"] 0]]]
  if {[llength $words] == 2 && [lindex $words 0] ne "pass_n"} {
    dict set port_nets [lindex $words 0] [register_qn [lindex $words 1]]
  }
}
close $file
set file [open $::env(MECO_MAP)]
set gated ""
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "#" && [lindex $line 1] eq "pass_n"} {
    set gated [$block findNet [lindex $line 2]]
  }
}
close $file
if {$gated eq "" || $gated eq "NULL"} {
  fail "the map names no net for pass_n"
}
dict set port_nets pass_n $gated

# Edit session
global_route -start_incremental
set touched [dict create]
set rewired {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::rewired [list "[$inst getName]/[[$iterm getMTerm] getName]" $old_name [$net getName]]
}

# Gates of the patch on their spares
set used {}
set patch_nets [dict create]
set output_net ""
set file [open $::env(MECO_MAP)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line gate spare cell cluster
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    fail "spare $spare of type $cell not found"
  }
  $inst setDoNotTouch 0
  foreach connection [lrange $line 4 end] {
    lassign [split $connection =] pin name
    if {[dict exists $port_nets $name]} {
      set net [dict get $port_nets $name]
    } else {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block "meco_[string trim $name _]"]
      }
      set net [dict get $patch_nets $name]
      if {$name eq "pass_band_n"} {
        set output_net $net
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$spare has no pin $pin"
    }
    rewire $iterm $net
  }
  $inst setDoNotTouch 1
  lappend used [list $spare $cell $cluster $gate]
}
close $file
if {$output_net eq ""} {
  fail "the patch drives no pass_band_n"
}

# Every load of the gated net but the patch's own input moves to the patch's output
set moved_loads 0
foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
    continue
  }
  rewire $iterm $output_net
  incr moved_loads
}
if {$moved_loads == 0} {
  fail "[$gated getName] has no load"
}
puts "meco: [llength $used] spares used, [llength $rewired] pins rewired, $moved_loads loads moved to the patch"

# Rerouting of every net whose pins changed
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "meco: wires of $destroyed nets destroyed, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $meco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# Timing at the kit update's capacitance
extract 6_final
report_timing_state final
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through $output_net -format full_clock_expanded
  report_checks -path_delay min -corner $corner -through $output_net -format full_clock_expanded
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}

# Nothing placed may differ from the start
set cells_added 0
set cells_removed 0
set cells_resized 0
set cells_moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr cells_added
    puts "meco: added $name"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
    puts "meco: resized $name"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr cells_moved
    puts "meco: moved $name"
  }
}
dict for {name state} $start_cells {
  if {![dict exists $present $name]} {
    incr cells_removed
    puts "meco: removed $name"
  }
}

# Report of the change: spares used, pins rewired, nets rerouted, and the spares left by type and cluster
set file [open $meco_dir/changes.txt w]
puts $file "# Metal-only ECO of the band rule: spares used, pins rewired and nets rerouted"
puts $file "# spare NAME TYPE CLUSTER PATCH_GATE; rewired INSTANCE/PIN OLD_NET NEW_NET; rerouted NET; left TYPE CLUSTER BEFORE AFTER"
foreach entry $used {
  puts $file "spare [join $entry]"
}
foreach entry $rewired {
  puts $file "rewired [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "rerouted $name"
}
set used_names [lmap entry $used {lindex $entry 0}]
foreach key [lsort -dictionary [dict keys $spare_start]] {
  set names [dict get $spare_start $key]
  set left [llength [lmap name $names {if {$name in $used_names} continue; set name}]]
  puts $file "left $key [llength $names] $left"
}
set summary [list spares_used [llength $used] pins_rewired [llength $rewired] nets_rerouted [dict size $touched] \
  cells_added $cells_added cells_removed $cells_removed cells_resized $cells_resized cells_moved $cells_moved]
foreach {key value} $summary {
  puts $file "count $key $value"
  puts "meco: count $key $value"
}
close $file

# Database, layout and netlist
write_db $meco_dir/6_final.odb
write_sdc $meco_dir/6_final.sdc
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[physical $master]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $meco_dir/6_final.v

# Obstructions on routing layers are taken out of the DEF, as in the flow's final stage
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $meco_dir/6_final.def
exit 0
