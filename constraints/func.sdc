# ULSYNC functional mode

# Core clock, 133 MHz
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock, 100 MHz
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan off so that the clock gates follow their enables and the SRAM enables are live.
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan enable low so that every flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The neighbouring blocks abut, so each port sees one buffer pin and a short wire (10 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# Tone ingress, west edge
set_input_delay {*}$outside -max 3.0 [get_ports {tone_valid tone_data[*] tone_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tone_valid tone_data[*] tone_tag[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports tone_ready]
set_output_delay {*}$outside -min 0.0 [get_ports tone_ready]

# Results, east edge
set_output_delay {*}$outside -max 3.4 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 3.4 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# AHB-Lite slave and interrupt, north edge
set fabric_inputs [get_ports {fab_hsel fab_haddr[*] fab_htrans[*] fab_hwrite fab_hsize[*] fab_hwdata[*] fab_hready}]
set fabric_outputs [get_ports {fab_hreadyout fab_hresp fab_hrdata[*] fab_irq}]
set_input_delay {*}$fabric -max 5.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 5.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Fabric reset
# HRESETn is released synchronously by the fabric, so recovery and removal are timed from it.
set_input_delay {*}$fabric -max 5.0 [get_ports rst_fab_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fab_n]

# Test ports
# The chains are stitched into the netlist, so their ends are timed in this mode as well.
set_input_delay {*}$outside -max 3.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Core reset
# rst_core_n is asynchronous and reaches only the reset synchronizer, so it is bounded to one core
# period and not held. Its input delay of zero only gives the bound a start.
set_input_delay {*}$outside 0.0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 7.518 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# Every crossing passes a two-flop synchronizer or holds its data until a synchronized handshake
# qualifies it, so each path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The same bound applies from the fabric side, where held address and data wait for the request.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
