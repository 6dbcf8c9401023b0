# gatesyn script: the band rule's patch on the spare cells' types, for speed
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# Only the types that the spare clusters hold
set spares {BUFx4 NAND2x2 NOR2x2 AND2x2 OR2x2 INVx2 AO22x2 OA22x2 MAJx2}
set all [lmap cell [get_lib_cells *] {get_name $cell}]
set_dont_use [lsearch -all -inline -not -regexp $all "^([join $spares |])_ASAP7_75t_L$"]

read_rtl -top fba_meco_patch $::env(PATCH_RTL)
link_design fba_meco_patch
read_sdc $::env(PATCH_SDC)
synthesize -goal speed
write_netlist -flat $::env(PATCH_DIR)/patch.v
report_cell_usage
report_checks
