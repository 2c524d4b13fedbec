name,figure,value
ulsync,bench_completion_cycles,2554
ulsync,cell_area_um2,1.58291e+06
ulsync,core_area_um2,3.6553e+06
ulsync,die_area_um2,3.74482e+06
ulsync,excepted_endpoints,168
ulsync,exceptions,11
ulsync,hold_slack_ns,0.042501
ulsync,max_delays_ns,7.518
ulsync,period_ns,7.518
ulsync,power_mw,63.2716
ulsync,setup_slack_ns,-0.017075
ulsync,synth_cells,148674
ulsync,timed_endpoints,47562
ulsync,wire_length_um,5.3082e+06
