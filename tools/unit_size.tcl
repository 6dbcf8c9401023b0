# Synthesis estimate of one unit at the slow corner, with its submodules kept apart so that each gets its own count
# Environment: FBA_ROOT, UNIT_TOP, UNIT_FILES (relative to the root), UNIT_KEEP (modules counted apart), SYNTH_THREADS
set root $::env(FBA_ROOT)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Libraries and cells as in the block's synthesis
set cells {}
foreach vt {LVT RVT} {
  lappend cells $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cells $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cells $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cells $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cells $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend cells $libs/$macro.lib
}
read_liberty $cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {$::env(UNIT_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(UNIT_KEEP)
}

# Unit with the budget of the unit benches: inputs 150 ps and outputs 300 ps after the clock
set files [lmap file $::env(UNIT_FILES) { file join $root $file }]
read_rtl -top $::env(UNIT_TOP) {*}$files
link_design $::env(UNIT_TOP)
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
synthesize
report_cell_usage
report_checks -path_count 3
