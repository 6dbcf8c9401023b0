# Cell sets of the named repair steps
# The layout stages bar SLVT logic. A named repair step calls repair_cells_slvt before its repair, so that it may
# take SLVT cells, and repair_cells_barred after it, so that later steps bar them again.
proc repair_cells_slvt {} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $::env(FBA_REPAIR_DONT_USE)
}

proc repair_cells_barred {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# SLVT share of the cells after a named step. The step fails above 20%, which leaves 5% of the specification's
# limit for a closing ECO: the share follows the repair's choice of cones, and moved from 8% to 29% between two
# netlists of nearly the same logic.
proc slvt_share {step {cap 20.0}} {
  set share [slvt_percent]
  puts [format "slvt: %s, %.2f%% of the cells SLVT" $step $share]
  if {$share > $cap} {
    error [format "slvt: %s left %.2f%% SLVT, over the cap of %g%%" $step $share $cap]
  }
}

proc slvt_percent {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr total
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts [format "slvt: %d of %d cells SLVT" $slvt $total]
  return [expr {100.0 * $slvt / max(1, $total)}]
}
