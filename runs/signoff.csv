name,figure,value
ple,bench_frame_cycles,4600
ple,bench_storm_end_ns,2.35693e+06
ple,bench_storm_start_ns,1.99956e+06
ple,cell_area_um2,730116
ple,core_area_um2,3.43042e+06
ple,die_area_um2,3.43064e+06
ple,excepted_endpoints,496
ple,exceptions,10
ple,hold_slack_ns,0.072824
ple,max_delays_ns,8.695
ple,period_ns,8.695
ple,power_mw,36.0734
ple,setup_slack_ns,0.327804
ple,synth_cells,35781
ple,timed_endpoints,32126
ple,wire_length_um,3.42487e+06
