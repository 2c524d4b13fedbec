name,figure,value
ulsync,bench_completion_cycles,2537
ulsync,cell_area_um2,1.60647e+06
ulsync,core_area_um2,3.6553e+06
ulsync,die_area_um2,3.74482e+06
ulsync,excepted_endpoints,168
ulsync,exceptions,11
ulsync,hold_slack_ns,0.007366
ulsync,max_delays_ns,7.518
ulsync,period_ns,7.518
ulsync,power_mw,72.7825
ulsync,setup_slack_ns,-1.60925
ulsync,synth_cells,146503
ulsync,timed_endpoints,47623
ulsync,wire_length_um,5.34728e+06
