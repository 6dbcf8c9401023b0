run,record,cells,registers,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization
1,grid_layers.rst,12075,7612,floorplan,,,,,,,
2,first_placement.rst,46778,15422,place,-218.3,-100374,,0.0993,,20128,0.56
3,first_placement.rst,98976,27740,place,-25.5,-192,,0.0991,,28737,0.56
4,placement_at_size.rst,177130,46883,place,-141.9,-165601,,0.0993,,43420,0.56
5,placement_at_size.rst,187193,49997,place,-252.1,-212987,-10.6,0.0996,,45620,0.56
5,placement_at_size.rst,187193,49997,cts,-96.9,-113174,1.1,,,48244,0.59
6,first_route.rst,156189,47355,route,-78.1,-23230,2.2,8 tracks (global route),0,46374,0.62
7,power_grid.rst,148399,44902,final,-90.9,-28981,4.8,,0,43212,0.61
8,integration.rst,148399,44898,place,-214.3,-152900,-8.4,,,39733,0.56
9,placed_timing.rst,160283,47607,place,-71.1,-2316,-10.6,,,,0.55
10,placed_timing.rst,160283,47607,place,10.9,0,-10.1,,,41718,0.55
11,routed_trial.rst,160283,47607,final,13.4,0,2.9,4 tracks (global route),0,44777,0.60
12,signoff_first.rst,160283,47607,signoff,,,,,,44777,0.60
13,first_full_pass.rst,160283,47607,signoff,,,,,,44777,0.60
14,first_full_pass.rst,149501,43494,final,6.5,0,9.0,,0,42129,0.59
15,first_full_pass.rst,149501,43494,signoff,17.8,0,8.9,,0,42129,0.59
16,first_full_pass.rst,149501,43494,final,30.4,0,6.0,,0,40498,0.57
17,first_full_pass.rst,149501,43494,signoff,35.2,0,8.1,,0,40498,0.57
18,hold_buffers.rst,149501,43494,final,31.5,0,9.0,,0,40436,0.57
19,closure.rst,160283,47607,rtl check,,,,,,,
20,closure.rst,151886,43410,signoff,37.1,0,9.1,,0,40515,0.57
21,closure.rst,151886,43410,eco,25.4,0,7.5,,0,,
22,closure.rst,151886,43410,signoff,44.2,0,9.3,,0,40569,0.57
22,closure.rst,151886,43410,eco signoff,34.3,0,10.0,,0,,
23,closure.rst,151886,43410,release,44.2,0,9.3,,0,40569,0.57
23,closure.rst,151886,43410,eco release,34.3,0,10.0,,0,,
24,closure.rst,129859,39846,signoff,36.2,0,9.1,,0,36484,0.57
24,closure.rst,129859,39846,eco signoff,35.0,0,10.0,,0,,
25,closure.rst,129859,39846,release,36.2,0,9.1,,0,36484,0.57
25,closure.rst,129859,39846,eco release,35.0,0,10.0,,0,,
26,closure.rst,129859,39846,signoff,42.9,0,9.8,,0,,0.57
26,closure.rst,129859,39846,eco signoff,39.7,0,9.9,,0,,
27,closure.rst,129859,39846,release,42.9,0,9.8,,0,,0.57
27,closure.rst,129859,39846,eco release,39.7,0,9.9,,0,,
28,closure.rst,129859,39846,signoff,42.9,0,9.8,,0,,0.57
28,closure.rst,129859,39846,eco signoff,39.7,0,9.9,,0,,
28,closure.rst,130390,39846,meco signoff,37.3,0,9.9,,0,,
29,closure.rst,129859,39846,release,42.9,0,9.8,,0,,0.57
29,closure.rst,129859,39846,eco release,39.7,0,9.9,,0,,
29,closure.rst,130390,39846,meco release,37.3,0,9.9,,0,,
30,speed_grade.rst,131978,39846,place,-45.9,-2206,-5.0,,,35962,0.56
31,speed_grade.rst,131978,39846,place,-68.4,-3653,-5.4,,,35944,0.56
32,speed_grade.rst,131978,39846,place,-35.5,-1333,-9.8,,,36031,0.56
33,speed_grade.rst,131978,39846,place,-40.9,-2598,-10.1,,,36020,0.56
34,speed_grade.rst,131978,39846,final,22.5,0,10.1,,0,,
35,speed_grade.rst,131978,39846,cts,-87.5,-2438,,,,,
36,speed_grade.rst,131978,39846,final,19.9,0,10.6,,0,,
37,speed_grade.rst,131978,39846,final,21.7,0,10.3,,0,,
38,speed_grade.rst,131978,39846,final,26.4,0,9.7,,0,37032,0.57
39,speed_grade.rst,131978,39846,final,26.4,0,9.7,,0,37032,0.57
40,speed_grade.rst,131970,39846,signoff,16.4,0,9.9,,0,,0.57
41,speed_grade.rst,131978,39846,cts,,,,,,,
42,speed_grade.rst,131978,39846,final,5.0,0,10.2,,0,,
43,speed_grade.rst,131978,39846,final,26.4,0,9.7,,0,37032,0.57
44,speed_grade.rst,131970,39846,signoff,16.4,0,9.9,,0,,0.57
45,speed_grade.rst,131970,39846,release,16.4,0,9.9,,0,,0.57
46,refill_repair.rst,130398,39846,final,34.9,0,,,,,
47,refill_repair.rst,132047,39873,cts,-47.3,,,,,,
48,refill_repair.rst,132277,39873,cts,-47.6,,,,,,
49,refill_repair.rst,129093,39873,final,30.9,0,,,0,,
50,refill_repair.rst,132277,39873,cts,-71.5,,,,,,
51,refill_repair.rst,132277,39873,final,21.8,0,10.3,,0,,
52,refill_repair.rst,131810,39873,signoff,20.5,0,9.8,,0,,
53,refill_repair.rst,128720,39873,eco signoff,33.4,0,9.8,,0,,
54,warp_rate.rst,,,bench (RTL),,,,,,,
55,warp_reads.rst,,,bench (RTL),,,,,,,
