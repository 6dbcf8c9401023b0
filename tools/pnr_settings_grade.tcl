# Optimization settings of the speed grade's layout
# Repair trades area for period at a higher price than the default 1.2 and closes every end within reach, which
# took the placed slack of release 1.2's netlist at 800 ps from -45.9 to -35.5 ps.
set_opt_config -area_per_period 20 -close_reachable 1
