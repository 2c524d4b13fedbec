# ULSYNC scan shift mode

# Core clock, 25 MHz from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock, 25 MHz from the tester
# The tester drives both clocks in phase, so paths between them are timed as synchronous. The
# fabric part of a chain reaches the core part through a lockup latch.
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan mode high so that the reset synchronizer is bypassed and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_mode]
# Hold the scan enable high so that every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive, as the tester does while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]

# Port drivers and loads
# The neighbouring blocks abut, so each port sees one buffer pin and a short wire (10 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# Scan chains
# The tester's own skew allowance is 8 ns, a fifth of the shift period.
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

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
