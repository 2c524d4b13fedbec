# ULSYNC detailed routing

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)

# Read the global routes, which the database keeps as guides
read_db $build/grt/ulsync.odb
source $rc_script
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
puts "route: read [llength [$block getInsts]] instances after [elapsed] s"

# Route in detail on Metal2 to TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
detailed_route -output_drc $build/route/drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
puts "route: detailed route done after [elapsed] s"

# Count what is left
# Antennas are not repaired here. A round of repair and routing on the detailed routes rewires
# every net, and on run r9 it left clk_core's wire off its port pin (trial A1), so the extraction
# of that database stops (STA-1670).
# The stage writes its database even when violations remain, so that the final views and the
# sign-off run show them. The counts go to route/violations.txt.
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/route/antenna.rpt]
set file [open $build/route/violations.txt w]
puts $file "routing violations $violations"
puts $file "antenna violations $antennas"
close $file
puts "route: $violations routing violations, $antennas antenna violations"

write_db $build/route/ulsync.odb
puts "route: wrote $build/route/ulsync.odb after [elapsed] s"
