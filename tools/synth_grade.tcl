# gatesyn script: the 1.25 GHz speed grade fba_1g25 at the slow corner, LVT and RVT, on the kit update
set root $::env(FBA_ROOT)
set out $::env(SYNTH_DIR)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT is read first, so flops and clock gates come from it; the macros come last because the first file sets the
# time unit (ps) and theirs is in ns.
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

# Cells kept out
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan swap can replace by an SDFH. RVT flops
# are barred because the setup budget counts on LVT clock-to-output. The kit update bans its cells from the start.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R} $::env(BANNED_CELLS)]

# Registers
# Every register of the RTL stays under its own name, constant and equal ones too. The sign-off rtl check pairs
# registers by name from matching start states; registers that are constant or equal only from reset on make the
# netlist a different machine there, and it fails.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}

# Design
set files [lmap file $::env(RTL_FILES) { file join $root $file }]
read_rtl -top fba {*}$files
link_design fba
read_sdc -read_dir /opt/signoff $root/$::env(SYNTH_SDC)

# Synthesis does not take the SDC's exceptions that start at the reset ports (the setup exception on the reset
# gate at the AXI valid and ready ports, and the bound on each reset's way into the other domain). It counted
# those paths against one clock period, missed it by 154 ps and relaxed every other path to match. So it takes
# both resets at their clock edge; the layout stages time the real budgets.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Build
synthesize -stages $out/stages
write_netlist -flat $out/fba.v

# Reports
report_design_area
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
