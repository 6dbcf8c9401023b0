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

# Clock buffer that drives a tree net, or NULL at the root
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets reached from the clock port through buffers alone
proc buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $root}]
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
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
# Each macro gets a buffer beside its clock pin, so its pin and wire load no register leaf. The macros ask for
# 50 ps of hold on every input against 218 ps of clock-to-output, so the buffer is fed about one stage ahead of
# the registers around it and skew pays that hold instead of hold buffers. The feed is the tree net within
# 45 um, driving no register, whose arrival comes closest to the nearest leaf's input net less that leaf's
# stage. None is taken more than half a stage early, because the macro pins count in the 80 ps skew limit.
set microns [$block getDbUnitsPerMicron]
set feed_radius [expr {45 * $microns}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

set leaf_nets {}
foreach leaf $leaves {
  dict set leaf_nets [[lindex $leaf 0] getName] 1
}
set feeds {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net ne "NULL" && ![dict exists $leaf_nets [$net getName]] && [buffered_from $net clk]} {
    lassign [$inst getLocation] x y
    lappend feeds [list $net $inst $x $y]
  }
}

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

  # Aim one leaf stage before the nearest leaf's input net
  set leaf_buffer [tree_driver [lindex $best 0]]
  set parent [[$leaf_buffer findITerm A] getNet]
  set parent_buffer [tree_driver $parent]
  if {$parent_buffer eq "NULL"} {
    error "cts: the leaf nearest [$inst getName] hangs on the clock port"
  }
  set stage [expr {[late_arrival $leaf_buffer] - [late_arrival $parent_buffer]}]
  set aim [expr {[late_arrival $parent_buffer] - $stage}]
  set feed $parent
  set miss $stage
  foreach candidate $feeds {
    lassign $candidate net driver x y
    if {abs($x - $px) + abs($y - $py) > $feed_radius} {
      continue
    }
    set arrival [late_arrival $driver]
    set off [expr {abs($arrival - $aim)}]
    if {$arrival >= $aim - $stage / 2 && $off < $miss} {
      set feed $net
      set miss $off
    }
  }

  $pin connect $feed
  set x [expr {double($px) / $microns - 3.0}]
  set y [expr {double($py) / $microns}]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clkbuf_macro -net_name clknet_macro]
  puts [format "cts: %s on its own buffer from %s, aim %.1f ps, feed %.1f ps (nearest leaf %.1f um away)" \
    [$inst getName] [$feed getName] $aim [late_arrival [tree_driver $feed]] [expr {[lindex $best 1] / $microns}]]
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
