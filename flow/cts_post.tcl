# After the clock tree
set block [ord::get_db_block]

# SLVT barred again for the timing repair
foreach master $::env(CTS_BUF_LIST) {
  set_dont_use [get_lib_cells */$master]
}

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

# Gated branches hung higher where they come late
# The builder hangs each clock gate where its own delay model says, and the gates whose registers spread far
# come out last by up to half a stage, less than one level of the tree. Each gate whose latest leaf lies more
# than 10 ps after the mean leaf of the free tree is tried on the three free tree nets within 40 um whose
# arrival makes up the difference best, and keeps the net whose latest leaf comes nearest 5 ps after that mean.
set microns [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_arrival {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  return [get_property [get_pins [$inst getName]/$output] arrival_max_rise]
}

# First clock gate above a net, NULL for none; the root port's name goes into root_name
proc gate_above {net root_name} {
  upvar $root_name root
  set gate NULL
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      return $gate
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      if {$gate eq "NULL"} {
        set gate $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set root ""
  return $gate
}

set free_total 0.0
set free_count 0
set gate_leaves [dict create]
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  set driver [net_driver $net]
  if {!$registers || $driver eq "NULL"} {
    continue
  }
  set gate [gate_above $net root]
  if {$root ne "clk"} {
    continue
  }
  if {$gate eq "NULL"} {
    set free_total [expr {$free_total + [output_arrival $driver]}]
    incr free_count
  } else {
    dict lappend gate_leaves [$gate getName] $driver
  }
}
set free_mean [expr {$free_total / $free_count}]

proc latest_leaf {drivers} {
  return [tcl::mathfunc::max {*}[lmap driver $drivers {output_arrival $driver}]]
}

# Feeds: nets of the free tree, reached from the clock port through buffers alone
proc buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $root}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set feeds {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [buffered_from $net clk]} {
    lassign [$inst getLocation] x y
    lappend feeds [list $net $x $y [output_arrival $inst]]
  }
}

set gate_radius [expr {40 * $microns}]
set moved 0
foreach name [dict keys $gate_leaves] {
  set gate [$block findInst $name]
  set drivers [dict get $gate_leaves $name]
  set latest [latest_leaf $drivers]
  set excess [expr {$latest - $free_mean - 5.0}]
  if {$excess <= 5.0} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set start [$clock_pin getNet]
  set start_driver [net_driver $start]
  if {$start_driver eq "NULL"} {
    continue
  }
  set wanted [expr {[output_arrival $start_driver] - $excess}]
  lassign [$gate getLocation] gx gy

  # The three nearby feeds whose arrival comes nearest to the one wanted
  set nearby {}
  foreach feed $feeds {
    lassign $feed net x y arrival
    if {$net ne $start && abs($x - $gx) + abs($y - $gy) <= $gate_radius} {
      lappend nearby [list $net [expr {abs($arrival - $wanted)}]]
    }
  }
  set choice [list $start [expr {abs($excess)}] $latest]
  foreach candidate [lrange [lsort -real -index 1 $nearby] 0 2] {
    set net [lindex $candidate 0]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set trial [latest_leaf $drivers]
    set miss [expr {abs($trial - $free_mean - 5.0)}]
    if {$miss < [lindex $choice 1]} {
      set choice [list $net $miss $trial]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $choice 0]
  estimate_parasitics -placement
  if {[lindex $choice 0] ne $start} {
    incr moved
    puts [format "cts: %s moved from %s to %s, latest leaf %.1f ps to %.1f ps" $name [$start getName] \
      [[lindex $choice 0] getName] $latest [lindex $choice 2]]
  }
}
puts [format "cts: free leaves at %.1f ps on average, %d clock gates hung higher" $free_mean $moved]

# SRAM clock pins on buffers of their own, one tree stage ahead of their registers
# The macros ask for 50 ps of hold on every input against 218 ps of clock-to-output, so their clock should come
# about one stage before that of the registers around them, and skew pays that hold instead of hold buffers. The
# aim is the arrival at the input of the nearest register leaf's buffer. The feed is taken from that leaf's own
# ancestry, which runs towards the macro, and each candidate is tried and timed: a buffer beside the clock pin,
# fed either directly or through a second buffer beside the feed's driver, so a far feed carries only a short
# stub. The nearest arrival to the aim wins, and the single buffer wins a tie within 5 ps.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc place_beside {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set index 0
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
  set leaf_buffer [tree_driver [lindex $best 0]]
  set aim [late_arrival [$leaf_buffer getName]/A]

  # Feeds: the leaf's input net and the three nets above it
  set feeds {}
  set net [[$leaf_buffer findITerm A] getNet]
  while {[llength $feeds] < 4 && [tree_driver $net] ne "NULL"} {
    lappend feeds $net
    set net [[[tree_driver $net] findITerm A] getNet]
  }

  # Buffer beside the clock pin, and one for the feed side
  set near [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set far [odb::dbInst_create $block $buffer_master clkbuf_macro_feed_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  set link_net [odb::dbNet_create $block clknet_macro_feed_$index]
  foreach net [list $macro_net $link_net] {
    $net setSigType CLOCK
  }
  [$near findITerm Y] connect $macro_net
  $pin connect $macro_net
  [$far findITerm Y] connect $link_net
  place_beside $near [expr {$px - 3 * $microns}] $py
  global_connect

  set choice ""
  foreach feed $feeds {
    set driver [tree_driver $feed]
    lassign [$driver getLocation] dx dy
    foreach style {single chained} {
      [$near findITerm A] disconnect
      [$far findITerm A] disconnect
      if {$style eq "single"} {
        [$near findITerm A] connect $feed
      } else {
        place_beside $far $dx [expr {$dy + 0.54 * $microns}]
        [$far findITerm A] connect $feed
        [$near findITerm A] connect $link_net
      }
      estimate_parasitics -placement
      set arrival [late_arrival [$inst getName]/clk]
      set miss [expr {abs($arrival - $aim) + ($style eq "chained" ? 5.0 : 0.0)}]
      if {$choice eq "" || $miss < [lindex $choice 2]} {
        set choice [list $feed $style $miss $arrival]
      }
    }
  }

  lassign $choice feed style miss arrival
  [$near findITerm A] disconnect
  [$far findITerm A] disconnect
  if {$style eq "single"} {
    [$near findITerm A] connect $feed
    [$far findITerm Y] disconnect
    odb::dbInst_destroy $far
    odb::dbNet_destroy $link_net
  } else {
    lassign [[tree_driver $feed] getLocation] dx dy
    place_beside $far $dx [expr {$dy + 0.54 * $microns}]
    [$far findITerm A] connect $feed
    [$near findITerm A] connect $link_net
  }
  estimate_parasitics -placement
  puts [format "cts: %s fed from %s (%s), aim %.1f ps, arrival %.1f ps (nearest leaf %.1f um away)" \
    [$inst getName] [$feed getName] $style $aim [late_arrival [$inst getName]/clk] [expr {[lindex $best 1] / $microns}]]
  incr index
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
