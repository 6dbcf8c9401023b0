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

# SRAM clock pins onto the nearest leaf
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
  } else {
    $pin connect [lindex $best 0]
    puts "cts: [$inst getName] on [[lindex $best 0] getName], [expr {[lindex $best 1] / [$block getDbUnitsPerMicron]}] um away"
  }
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(FBA_SDC_FILE)
estimate_parasitics -placement

# Timing repair after the tree
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
