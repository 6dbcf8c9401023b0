# Before the floorplan stage's timing repair: the barred cells (banned cells of the kit update, SLVT logic and the
# rest of DONT_USE_CELLS), which the stock floorplan stage does not read
set_dont_use $::env(DONT_USE_CELLS)
puts "floorplan: [llength $::env(DONT_USE_CELLS)] barred cell patterns read before the timing repair"

# Optimization settings of the tools, kept in the database for every later step
if {[info exists ::env(FBA_TOOL_SETTINGS)] && $::env(FBA_TOOL_SETTINGS) ne ""} {
  source $::env(FBA_TOOL_SETTINGS)
}
