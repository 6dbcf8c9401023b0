name,figure,value
fba,bench_cycles,62811
fba,bench_match_cycles_per_point,2757.1
fba,bench_pass1_px_per_cycle,4
fba,bench_pass2_px_per_cycle,4
fba,bench_projected_12mp_cycles,6.56589e+06
fba,cell_area_um2,29652.7
fba,core_area_um2,70963.8
fba,die_area_um2,73347.9
fba,excepted_endpoints,3615
fba,exceptions,15
fba,hold_slack_ns,0.009341
fba,max_delays_ns,14.127
fba,period_ns,0.909
fba,power_mw,84.2984
fba,setup_slack_ns,0.044209
fba,synth_cells,151878
fba,timed_endpoints,176666
fba,wire_length_um,1.22339e+06
fba_eco,bench_cycles,62811
fba_eco,bench_match_cycles_per_point,2757.1
fba_eco,bench_pass1_px_per_cycle,4
fba_eco,bench_pass2_px_per_cycle,4
fba_eco,bench_projected_12mp_cycles,6.56589e+06
fba_eco,cell_area_um2,29733.8
fba_eco,core_area_um2,70963.8
fba_eco,die_area_um2,73347.9
fba_eco,excepted_endpoints,3615
fba_eco,exceptions,15
fba_eco,hold_slack_ns,0.010007
fba_eco,max_delays_ns,14.127
fba_eco,period_ns,0.909
fba_eco,power_mw,84.6946
fba_eco,setup_slack_ns,0.034348
fba_eco,synth_cells,151878
fba_eco,timed_endpoints,176666
fba_eco,wire_length_um,1.22585e+06
