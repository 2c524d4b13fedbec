# ULSYNC extraction of a routed database

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_DB)

# Extract with the kit's OpenRCX rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
