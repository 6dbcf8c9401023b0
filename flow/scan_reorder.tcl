# Scan chains stitched again by clock leaf
# The placement stitch leaves consecutive flops on different leaves, whose skew the shift paths then meet at the
# fast corner. Each chain keeps its flops, its scan ports and the path of that stitch, east along the upper half
# and back west along the lower half, but takes its flops branch by branch and leaf by leaf.
set block [ord::get_db_block]

# Scan inputs and scan_out ports behind a net, through buffers and inverters
proc scan_loads {net passed_name} {
  upvar $passed_name passed
  set found {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach term [$current getBTerms] {
      if {[string match "scan_out\\\[*" [$term getName]]} {
        lappend found [list port $term]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend passed [$inst getName]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Chains as the placement stitch left them
set passed {}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  set flops {}
  while 1 {
    set found [scan_loads $net passed]
    if {[llength $found] != 1} {
      error "scan: chain $chain reaches [llength $found] scan inputs or ports after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {$head eq "NULL"} {
      set head [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {[$object getName] ne "scan_out\[$chain\]"} {
    error "scan: chain $chain ends at [$object getName]"
  }

  # The port, or the buffers that serve it alone, move to the new last flop
  set tail $object
  set net [$tail getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  lappend chains [list $chain $head $tail $flops]
}

# Clock net above a leaf, behind its buffer or clock gate
proc branch {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {A CLK} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $leaf
}

# Groups of entries that share the net at one index, ordered by their westmost x
proc by_west {entries index forward} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry $index] $entry
  }
  set keyed {}
  dict for {net members} $groups {
    lappend keyed [list [lindex [lsort -integer -index 1 $members] 0 1] $members]
  }
  set order [expr {$forward ? "-increasing" : "-decreasing"}]
  return [lmap group [lsort -integer $order -index 0 $keyed] {lindex $group 1}]
}

# Branches, leaves and flops along the path of the band
# Shift paths between leaves of different branches see the derates of every tree stage below their common net,
# so the leaves of one branch are taken together. A branch goes whole to the half of the band that holds its
# centroid, except that the branches of the westmost flop of each half start and end the chain.
proc leaf_order {flops} {
  set entries {}
  set heights {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    lappend entries [list $inst $x $y $leaf [branch $leaf]]
    lappend heights $y
  }
  set heights [lsort -integer $heights]
  set half [expr {[llength $heights] / 2}]
  set middle [expr {([lindex $heights [expr {$half - 1}]] + [lindex $heights $half]) / 2.0}]

  # Branches of the westmost flop of each half
  set start ""
  set end ""
  foreach entry [lsort -integer -decreasing -index 1 $entries] {
    if {[lindex $entry 2] >= $middle} {
      set start [lindex $entry 4]
    } else {
      set end [lindex $entry 4]
    }
  }

  set upper {}
  set lower {}
  foreach group [by_west $entries 4 1] {
    set branch [lindex $group 0 4]
    set sum 0
    foreach entry $group {
      incr sum [lindex $entry 2]
    }
    if {$branch eq $end || ($branch ne $start && double($sum) / [llength $group] < $middle)} {
      lappend lower {*}$group
    } else {
      lappend upper {*}$group
    }
  }
  set ordered {}
  foreach {forward entries} [list 1 $upper 0 $lower] {
    set order [expr {$forward ? "-increasing" : "-decreasing"}]
    foreach branch [by_west $entries 4 $forward] {
      foreach leaf [by_west $branch 3 $forward] {
        foreach entry [lsort -integer $order -index 1 $leaf] {
          lappend ordered [lindex $entry 0]
        }
      }
    }
  }
  return $ordered
}

# New order, ending on a flop that is no synchronizer's first stage
set lengths {}
set before 0
set after 0
foreach entry $chains {
  lassign $entry chain head tail flops
  set ordered [leaf_order $flops]
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp {(^|\.)meta(\[|\$|_|$)} [[lindex $ordered $last] getName]]} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  incr before [leaf_changes $flops]
  incr after [leaf_changes $ordered]
  lappend lengths [llength $ordered]

  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
}

# Buffers and inverters that drove only scan inputs
set removed 0
set passed [lsort -unique $passed]
set changed 1
while {$changed} {
  set changed 0
  foreach name $passed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}
puts "scan: chains re-stitched by clock leaf, lengths $lengths"
puts "scan: $before leaf changes along the chains before, $after after, $removed buffers and inverters removed"
