# Reset branch of the clock gates
# Each clock gate is held open in reset, so rst_n reaches its enable, and the gate's clock pin leads the registers
# by 110 to 150 ps. At the far side of the die the reset tree left such an enable 46 ps short after the clock
# tree. So the gate in front of each enable takes rst_n from a branch of its own that starts at the port, and it
# moves beside its clock gate.
set block [ord::get_db_block]
set port_net [[$block findBTerm rst_n] getNet]
set ::reset_port_net $port_net

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Net that a pin's net comes from through buffers and inverters, with the inversions counted
proc source_of {net inversions_name} {
  upvar $inversions_name inversions
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Branch nets from the port, one for each polarity
set ::reset_branches [dict create]
proc branch_net {polarity} {
  if {[dict exists $::reset_branches $polarity]} {
    return [dict get $::reset_branches $polarity]
  }
  set block [ord::get_db_block]
  set port_net $::reset_port_net
  set master [[ord::get_db] findMaster [expr {$polarity ? "INVx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set cell [odb::dbInst_create $block $master rst_n_gates_$polarity]
  set net [odb::dbNet_create $block rst_n_gates_$polarity]
  [$cell findITerm A] connect $port_net
  [$cell findITerm Y] connect $net
  set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  $cell setLocation [$box xMax] [$box yMin]
  $cell setPlacementStatus PLACED
  dict set ::reset_branches $polarity $net
  return $net
}

set moved 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # Gate in front of the enable, through the repeaters after it
  set chain {}
  set net [[$inst findITerm ENA] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  set found 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[source_of [$iterm getNet] inversions] eq $port_net} {
      set target [branch_net [expr {$inversions % 2}]]
      $iterm disconnect
      $iterm connect $target
      incr rewired
      set found 1
    }
  }
  if {!$found} {
    continue
  }
  # Beside the clock gate, when nothing else hangs on the way
  lassign [$inst getLocation] x y
  foreach cell [concat [list $gate] $chain] {
    set loads 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set loads [llength [[$iterm getNet] getITerms]]
      }
    }
    if {$loads == 2} {
      $cell setLocation $x $y
      incr moved
    }
  }
}
global_connect
puts "reset: $rewired clock gate enables on [dict size $::reset_branches] branch nets from rst_n, $moved cells moved beside their gates"
