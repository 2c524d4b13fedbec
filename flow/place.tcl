# ULSYNC placement repair and legalization

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)

read_db $build/gpl/ulsync.odb
read_constraints $::env(FLOW_DIR)/flow.sdc
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]

# Route signals on Metal2 to TopMetal1 only
set_routing_layers -signal Metal2-TopMetal1

# Check the constraints on the stitched netlist
check_constraints

# Buffer the ports and repair slew, capacitance and fanout
# Slew is repaired to half the kit's limit of 2.5 ns at the slow corner. A weak driver on a long
# net, such as an o21ai_1 (the kit's only o21ai) with 100 fF at 1.5 ns, has a delay that follows
# every error of the wire estimate. The repair stage's round on run r10's routes met such nets at
# 1.4 ns on the worst path (trial E9). Bounded at every stage from placement on, the global routes
# read -0.39 ns in trial T1 against -0.58 ns in run g14.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 20

# Legalize, then repair what legalization left and legalize again
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 20
detailed_placement

# Size and buffer the worst setup paths, then legalize
# A second round takes back what legalization moved off the repaired paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.45
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.45
detailed_placement

# Take out chains of rebuffering cells
# Every rebuffer in a run of three or more goes, and sizing alone repairs the paths again.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set chained [rebuffer_chains $block]
puts "place: [llength $chained] rebuffering cells in chains of three or more"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.45 -skip_buffering
    detailed_placement
    estimate_parasitics -placement
}
optimize_mirroring
global_connect
check_placement -verbose
puts "place: detailed placement legal after [elapsed] s"

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/place/timing_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -format summary
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place/ulsync.odb
write_def $build/place/ulsync.def
puts "place: wrote $build/place/ulsync.odb and ulsync.def"
