name,figure,value
fba,bench_cycles,62811
fba,bench_match_cycles_per_point,2757.1
fba,bench_pass1_px_per_cycle,4
fba,bench_pass2_px_per_cycle,4
fba,bench_projected_12mp_cycles,6.56589e+06
fba,cell_area_um2,29581.9
fba,core_area_um2,70963.8
fba,die_area_um2,73347.9
fba,excepted_endpoints,3599
fba,exceptions,15
fba,hold_slack_ns,0.008087
fba,max_delays_ns,14.127
fba,period_ns,0.909
fba,power_mw,84.5786
fba,setup_slack_ns,0.035165
fba,synth_cells,149493
fba,timed_endpoints,176810
fba,wire_length_um,1.21081e+06
