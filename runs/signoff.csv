name,figure,value
ple,bench_frame_cycles,4600
ple,bench_storm_end_ns,2.34493e+06
ple,bench_storm_start_ns,1.98756e+06
ple,cell_area_um2,740620
ple,core_area_um2,3.40154e+06
ple,die_area_um2,3.43064e+06
ple,excepted_endpoints,568
ple,exceptions,14
ple,hold_slack_ns,0.072253
ple,max_delays_ns,8.695
ple,period_ns,8.695
ple,power_mw,39.0688
ple,setup_slack_ns,0.518675
ple,synth_cells,36068
ple,timed_endpoints,31130
ple,wire_length_um,3.53614e+06
ple-eco1,bench_frame_cycles,4600
ple-eco1,bench_storm_end_ns,2.34493e+06
ple-eco1,bench_storm_start_ns,1.98756e+06
ple-eco1,cell_area_um2,728792
ple-eco1,core_area_um2,3.40154e+06
ple-eco1,die_area_um2,3.43064e+06
ple-eco1,excepted_endpoints,496
ple-eco1,exceptions,10
ple-eco1,hold_slack_ns,0.060916
ple-eco1,max_delays_ns,8.695
ple-eco1,period_ns,8.695
ple-eco1,power_mw,50.2995
ple-eco1,setup_slack_ns,0.70025
ple-eco1,synth_cells,35748
ple-eco1,timed_endpoints,30894
ple-eco1,wire_length_um,3.51014e+06
