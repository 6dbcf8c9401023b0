# Placed layout as DEF and netlist, for sign-off's early run and the equivalence check
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(EXPORT_DIR)/fba_placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $::env(EXPORT_DIR)/fba_placed.v
