# Placed layout against its constraints: endpoints, supplies and macros
set failures 0
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FBA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
set report [file join $::env(EXPORT_DIR) check_setup.txt]
check_setup -verbose > $report
set text [string trim [read [open $report]]]

# Spare flops have their clock pin tied low, so they are unclocked. A section of unclocked pins that holds only
# such pins is left out; any other pin keeps the whole section.
set block [ord::get_db_block]
set sections {}
foreach line [split $text "\n"] {
  if {![string match "  *" $line] || ![llength $sections]} {
    lappend sections [list $line]
  } else {
    lset sections end [concat [lindex $sections end] [list $line]]
  }
}
set kept {}
set waiting 0
foreach section $sections {
  set header [lindex $section 0]
  set pins [lrange $section 1 end]
  set spare_pins 0
  foreach pin $pins {
    set pin [string trim $pin]
    if {[regexp {^(spare_\d+_\d+)/CLK$} $pin -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match DFF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        set tied 0
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        if {$tied} {
          incr spare_pins
        }
      }
    }
  }
  if {[string match "*unclocked register/latch pins*" $header] && [llength $pins] && $spare_pins == [llength $pins]} {
    incr waiting $spare_pins
    continue
  }
  lappend kept {*}$section
}
if {$waiting} {
  puts "check: $waiting spare flop clock pins tied low"
}
set text [string trim [join $kept "\n"]]
if {$text ne ""} {
  puts "check: check_setup is not clean\n$text"
  incr failures
}

# Supplies of every instance
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if {$open} {
  puts "check: $open supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: grid of $net: $message"
    incr failures
  }
}

# Macros fixed, inside the core, apart and on the grid
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: macro $name is [$inst getOrient], not R0 or MY"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "check: macros $name and $other_name overlap"
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
  puts "check: placement is not legal: $message"
  incr failures
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placed layout passes"
