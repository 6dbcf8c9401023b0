# Register record of the block: which registers synthesis would drop or join if it were free to
# Environment: FBA_ROOT, RTL_FILES (relative to the root), RECORD_DIR, SYNTH_THREADS
set root $::env(FBA_ROOT)
set out $::env(RECORD_DIR)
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

# Registers
# The block's own synthesis keeps every register. Here they are free, so that the record names each one that
# is constant from reset on, equal to another, or read to no effect on an output.
set_register_policy free
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}

# Design
set files [lmap file $::env(RTL_FILES) { file join $root $file }]
read_rtl -top fba {*}$files
link_design fba
read_sdc -read_dir /opt/signoff $root/constraints/fba_func.sdc
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Build and record
synthesize -aggressive -removed $out/classes.txt
write_register_record -flat $out/registers.txt
