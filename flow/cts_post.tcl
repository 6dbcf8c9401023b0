# After the clock tree
set block [ord::get_db_block]

# Leaf nets of the free clk tree: driven by a tree buffer and reaching flop clock pins, with no clock gate above
proc free_leaf {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $root}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set sinks 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [free_leaf $net clk]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# SRAM clock pins on buffers of their own
# Each macro gets a leaf buffer beside its clock pin, driven by the net above the nearest leaf, so that it is
# clocked like the registers around it and loads no leaf of theirs.
set microns [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
  set inst [$block findInst [lindex $entry 0]]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    $pin connect [$block findNet [lindex $entry 1]]
    puts "cts: no free leaf found, [$inst getName] stays on [lindex $entry 1]"
    continue
  }
  set leaf_net [lindex $best 0]
  set parent NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $pin connect $parent
  set x [expr {double($px) / $microns - 3.0}]
  set y [expr {double($py) / $microns}]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clkbuf_macro -net_name clknet_macro]
  puts "cts: [$inst getName] on its own buffer from [$parent getName], leaf [expr {[lindex $best 1] / $microns}] um away"
}

# Scan chains by clock leaf
source $::env(FBA_ROOT)/flow/scan_reorder.tcl

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(FBA_SDC_FILE)
estimate_parasitics -placement

# Timing repair after the tree
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
