# ULSYNC flow constraints

source [file join [file dirname [info script]] .. constraints func.sdc]

# Free the scan enable
# The flow times shift paths in functional mode so that their hold is repaired with the rest.
# Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
