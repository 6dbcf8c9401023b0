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

# SLVT share of the logic, flops and clock buffers aside, for the step's log
proc slvt_share {step} {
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
  puts [format "slvt: %s, %d of %d cells SLVT (%.2f%%)" $step $slvt $total [expr {100.0 * $slvt / max(1, $total)}]]
}
