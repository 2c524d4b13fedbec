# ULSYNC flow constraints

source [file join [file dirname [info script]] .. constraints func.sdc]

# Free the scan enable
# The flow times shift paths in functional mode so that their hold is repaired with the rest.
# Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Hold between the clocks as in scan mode
# The tester pulses both clocks in phase while it shifts and captures, so sign-off's shift mode
# checks hold from one clock to the other on the same edge. The flow gives those paths the same
# check, so that it repairs them with the rest (the first routed pass missed it by up to 0.91 ns
# from the fabric's held address to the core's registers).
sta::unset_path_exceptions -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
sta::unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_min_delay 0.0 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_min_delay 0.0 -from [get_clocks clk_core] -to [get_clocks clk_fab]
