# Scan chains stitched by placement
# Chain 0 holds the hclk flops and chains 1 to 15 the clk flops, so no chain changes clock. Chain 0 follows rows
# of 1.08 um in a snake. Each core chain takes a horizontal band and runs east along its upper half and back west
# along its lower half, so that it starts and ends near the scan pins on the west edge: a chain that ended at the
# east side missed the functional output budget of its scan_out port by 64 ps. No chain ends on the first stage
# of a synchronizer.
set block [ord::get_db_block]
set core_chains 15
set row_pitch [expr {int(1.08 * [$block getDbUnitsPerMicron])}]

# Clock port behind a clock pin, through gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    set net $upstream
  }
  return ""
}

# Flops by clock
set fabric {}
set core {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    hclk { lappend fabric $entry }
    clk { lappend core $entry }
    default { error "scan: [$inst getName] has no clock port behind it" }
  }
}

# Snake order inside a group of flops
proc snake {entries row_pitch} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Net seen by the chain at a scan port, behind a port buffer where there is one
proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc first_stage {inst} {
  return [regexp {(^|\.)meta(\[|\$|_|$)} [$inst getName]]
}

proc stitch {block chain entries} {
  if {![llength $entries]} {
    error "scan: chain $chain is empty"
  }
  # Ends on a flop that is no synchronizer's first stage
  for {set last [expr {[llength $entries] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $entries $last 0]]} {
      break
    }
  }
  set entries [concat [lreplace $entries $last $last] [list [lindex $entries $last]]]

  # scan_in to the first SI, QN to SI along the chain
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $entries {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Last QN to scan_out, replacing the tie of the RTL
  set term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$term getNet]
  set driver NULL
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
  } else {
    # The last flop's QN can have functional loads too, so the port gets a buffer of its own
    set input $tied
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $term connect $port_net
    lassign [[lindex $entries end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$input ne "NULL" && ![llength [$input getBTerms]]} {
    set ties {}
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $input
    }
  }
  return [llength $entries]
}

# Out along the upper half of a band and back along the lower half
proc west_loop {entries} {
  set by_height [lsort -integer -index 2 $entries]
  set half [expr {[llength $by_height] / 2}]
  set lower [lrange $by_height 0 [expr {$half - 1}]]
  set upper [lrange $by_height $half end]
  return [concat [lsort -integer -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]]
}

# Chain 0, fabric clock
set lengths [list [stitch $block 0 [snake $fabric $row_pitch]]]

# Chains 1 to 15, core clock, in horizontal bands of equal count
set core [lsort -integer -index 2 $core]
set count [llength $core]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {($chain - 1) * $count / $core_chains}]
  set last [expr {$chain * $count / $core_chains - 1}]
  lappend lengths [stitch $block $chain [west_loop [lrange $core $first $last]]]
}
puts "scan: chain lengths $lengths"
