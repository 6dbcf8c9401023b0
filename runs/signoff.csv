name,figure,value
fba,bench_cycles,62816
fba,bench_match_cycles_per_point,2757.1
fba,bench_pass1_px_per_cycle,4
fba,bench_pass2_px_per_cycle,4
fba,bench_projected_12mp_cycles,6.56589e+06
fba,cell_area_um2,25621.8
fba,core_area_um2,64391
fba,die_area_um2,66662.9
fba,excepted_endpoints,3599
fba,exceptions,15
fba,hold_slack_ns,0.006023
fba,max_delays_ns,14.127
fba,period_ns,0.909
fba,power_mw,79.5951
fba,setup_slack_ns,0.034154
fba,synth_cells,129085
fba,timed_endpoints,162508
fba,wire_length_um,1.01954e+06
fba_1g25,bench_cycles,62819
fba_1g25,bench_match_cycles_per_point,2757.2
fba_1g25,bench_pass1_px_per_cycle,4
fba_1g25,bench_pass2_px_per_cycle,4
fba_1g25,bench_projected_12mp_cycles,6.5659e+06
fba_1g25,cell_area_um2,26265.5
fba_1g25,core_area_um2,64912
fba_1g25,die_area_um2,67193
fba_1g25,excepted_endpoints,3599
fba_1g25,exceptions,15
fba_1g25,hold_slack_ns,0.009835
fba_1g25,max_delays_ns,13.8
fba_1g25,period_ns,0.8
fba_1g25,power_mw,88.8757
fba_1g25,setup_slack_ns,0.020536
fba_1g25,synth_cells,132269
fba_1g25,timed_endpoints,162508
fba_1g25,wire_length_um,1.04816e+06
fba_eco,bench_cycles,62816
fba_eco,bench_match_cycles_per_point,2757.1
fba_eco,bench_pass1_px_per_cycle,4
fba_eco,bench_pass2_px_per_cycle,4
fba_eco,bench_projected_12mp_cycles,6.56589e+06
fba_eco,cell_area_um2,25714
fba_eco,core_area_um2,64391
fba_eco,die_area_um2,66662.9
fba_eco,excepted_endpoints,3599
fba_eco,exceptions,15
fba_eco,hold_slack_ns,0.009817
fba_eco,max_delays_ns,14.127
fba_eco,period_ns,0.909
fba_eco,power_mw,79.9504
fba_eco,setup_slack_ns,0.033402
fba_eco,synth_cells,129085
fba_eco,timed_endpoints,162508
fba_eco,wire_length_um,1.02138e+06
fba_meco,bench_cycles,62811
fba_meco,bench_match_cycles_per_point,2757.1
fba_meco,bench_pass1_px_per_cycle,4
fba_meco,bench_pass2_px_per_cycle,4
fba_meco,bench_projected_12mp_cycles,6.56589e+06
fba_meco,cell_area_um2,25640
fba_meco,core_area_um2,64391
fba_meco,die_area_um2,66662.9
fba_meco,excepted_endpoints,3599
fba_meco,exceptions,15
fba_meco,hold_slack_ns,0.009856
fba_meco,max_delays_ns,14.127
fba_meco,period_ns,0.909
fba_meco,power_mw,79.7756
fba_meco,setup_slack_ns,0.03725
fba_meco,synth_cells,130390
fba_meco,timed_endpoints,162400
fba_meco,wire_length_um,1.04241e+06
