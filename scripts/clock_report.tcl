# Clock insertion delay and skew at every register and macro clock pin, one corner a session

set insertion_limit 350.0
set skew_limit 80.0
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "fba"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set failures 0

proc fail {message} {
  puts "FAIL clock: $message"
  incr ::failures
}

# Design and parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} elseif {[info exists ::env(DEF)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $top
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "parasitics from $::env(SPEF)"
} elseif {[info exists ::env(STAGE_DB)]} {
  set parasitics "parasitics estimated from placement"
} else {
  set parasitics "no parasitics, so wire delay is left out"
}

# Constraints against the built tree
# The SDC's port delays count from the mean arrival only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_DB)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Times in ps, whatever the Liberty's unit
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# Net inside the block at a top-level pin
proc port_net {pin} {
  set term [$pin term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    return ""
  }
  return [$term net]
}

# Arrival at every clock pin of a register or macro
set sinks [all_registers -clock_pins]
set port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [port_net $source]
    if {$net ne ""} {
      lappend port_nets [get_full_name $net]
    }
  }
}
set arrivals [dict create]
set sink_cells [dict create]
set unclocked 0
set untreed 0
set tied 0

# Clock pin driven by a tie cell, as on a spare flop
proc tied_low {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [tied_low $pin]} {
    incr tied
    continue
  }
  dict set sink_cells [get_full_name [get_cells -of_objects $pin]] {}
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
    if {$unclocked < 10} {
      fail "$name has [llength $clocks] clocks and no propagated arrival"
    }
    incr unclocked
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net ne "" && [get_full_name $net] in $port_nets} {
    if {$untreed < 10} {
      fail "$name hangs on the clock port's net, no tree is built"
    }
    incr untreed
    continue
  }
  dict lappend arrivals [get_full_name $clocks] [list [expr {$arrival * $to_ps}] $name \
    [get_full_name [get_cells -of_objects $pin]]]
}
if {$unclocked > 10} {
  fail "[expr {$unclocked - 10}] more sinks without a propagated clock"
}
if {$untreed > 10} {
  fail "[expr {$untreed - 10}] more sinks on a clock port's net"
}

if {$tied} {
  puts "clock: $tied register clock pins tied to a constant (spare flops), not counted as sinks"
}

# Insertion and skew by clock
puts "clock report, corner $corner, $parasitics"
puts [format "%-6s %7s %9s %9s %9s %7s" clock sinks "min (ps)" "max (ps)" "mean (ps)" "skew"]
foreach clock [lsort [dict keys $arrivals]] {
  set entries [lsort -real -index 0 [dict get $arrivals $clock]]
  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $entries]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-6s %7d %9.1f %9.1f %9.1f %7.1f" $clock [llength $entries] [lindex $earliest 0] \
    [lindex $latest 0] $mean $skew]
  puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
  # The ten latest sinks, for the cause of an insertion miss
  foreach entry [lrange $entries end-9 end] {
    puts [format "  late %7.1f %s" [lindex $entry 0] [lindex $entry 1]]
  }
  dict set summary $clock [list $mean $skew [lindex $latest 0]]
}

# Limits on the core clock, hclk for information only
if {![dict exists $arrivals clk]} {
  fail "no sink of clk was measured"
} else {
  lassign [dict get $summary clk] mean skew insertion
  if {$insertion > $insertion_limit} {
    fail [format "clk insertion %.1f ps over %.0f ps at corner %s" $insertion $insertion_limit $corner]
  }
  if {$skew > $skew_limit} {
    fail [format "clk skew %.1f ps over %.0f ps at corner %s" $skew $skew_limit $corner]
  }
}

# Port registers around the mean arrival of their clock
# OpenSTA has no fanout query, so the cones are walked through the netlist up to the first register. Clock
# pins are not followed, or a port that feeds a clock gate's enable would count every register behind the gate.
proc port_registers {ports forward registers} {
  set found {}
  set pending {}
  foreach port $ports {
    lappend pending [port_net [sta::get_port_pin $port]]
  }
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net in {"" NULL} || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    set side [expr {$forward ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $registers $cell_name]} {
        dict set found $cell_name 1
        continue
      }
      set other [expr {$forward ? "output" : "input"}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
        if {![get_property $next is_clock]} {
          lappend pending [get_nets -quiet -of_objects $next]
        }
      }
    }
  }
  return [dict keys $found]
}

set registers [dict create]
foreach clock [dict keys $arrivals] {
  foreach entry [dict get $arrivals $clock] {
    dict set registers [lindex $entry 2] [list $clock [lindex $entry 0]]
  }
}
set port_inputs [get_ports -filter "direction == input" {m_axi_* ahb_*}]
set port_outputs [get_ports -filter "direction == output" {m_axi_* ahb_* irq}]
set port_cells [lsort -unique [concat [port_registers $port_inputs 1 $sink_cells] \
  [port_registers $port_outputs 0 $sink_cells]]]
puts [format "%-6s %9s %12s %12s" clock "port regs" "min offset" "max offset"]
foreach clock [lsort [dict keys $arrivals]] {
  set offsets {}
  foreach cell $port_cells {
    if {[dict exists $registers $cell] && [lindex [dict get $registers $cell] 0] eq $clock} {
      lappend offsets [lindex [dict get $registers $cell] 1]
    }
  }
  if {![llength $offsets]} {
    continue
  }
  set mean [lindex [dict get $summary $clock] 0]
  set offsets [lsort -real $offsets]
  puts [format "%-6s %9d %12.1f %12.1f" $clock [llength $offsets] [expr {[lindex $offsets 0] - $mean}] \
    [expr {[lindex $offsets end] - $mean}]]
}

if {$failures} {
  puts "FAIL clock: $failures problems at corner $corner"
  exit 1
}
puts "PASS clock: corner $corner"
exit 0
