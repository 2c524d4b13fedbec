name,figure,value
ulsync,bench_completion_cycles,2537
ulsync,cell_area_um2,1.59671e+06
ulsync,core_area_um2,3.6553e+06
ulsync,die_area_um2,3.74482e+06
ulsync,excepted_endpoints,168
ulsync,exceptions,11
ulsync,hold_slack_ns,0.032042
ulsync,max_delays_ns,7.518
ulsync,period_ns,7.518
ulsync,power_mw,64.0286
ulsync,setup_slack_ns,-0.198537
ulsync,synth_cells,148735
ulsync,timed_endpoints,47567
ulsync,wire_length_um,5.37989e+06
