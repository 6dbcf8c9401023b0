# Setup repair after the clock tree, a named step that may take SLVT
# Power is priced in this repair (laypnr's set_power_test and -area_per_power). Unpriced, its first sizing of whole
# cones gets SLVT at no cost in area and swept 21% to 23% of the cells into it, while the worst ends left, the clock
# gates' enables from rst_n, are closed by no sizing.
repair_cells_slvt
set_power_test -vectorless
set_opt_config -area_per_power 2
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set_power_test -off
set_opt_config -area_per_power 0.5
repair_cells_barred
