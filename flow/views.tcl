# Timing model of the block at one corner

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)

# Load this corner alone
# With several corners loaded, write_timing_model gives every corner's model the slow
# corner's clock-to-output, which would hide hold misses at the integrating level.
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $final/ulsync.odb
puts "views: model at $corner from $final/ulsync.odb"

# Drop the port drivers from the functional constraints
# write_timing_model counts the clock port's driving cell into every arc, and the level that
# instantiates the block drives its ports itself.
set channel [open $views/ulsync_func_$corner.sdc]
set lines [split [read $channel] \n]
close $channel
set undriven $views/logs/ulsync_func_${corner}_undriven.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

# Read the constraints, then the parasitics of this corner
# The SPEF comes second so that the port loads of the constraints are timed with it.
read_sdc $undriven
read_spef -corner $corner $views/ulsync_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name ulsync_$corner -cell_name ulsync $views/ulsync_$corner.lib.new
file rename -force $views/ulsync_$corner.lib.new $views/ulsync_$corner.lib
puts "views: wrote $views/ulsync_$corner.lib"
