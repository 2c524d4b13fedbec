# ULSYNC global routing

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
set build $::env(BUILD_DIR)

read_db $build/cts/ulsync.odb
source $rc_script
set_scaled_wire_rc -clock 3.0e-4 1.2e-4
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
check_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
puts "grt: read [llength [$block getInsts]] instances after [elapsed] s"

# Route signals on Metal2 to TopMetal1
# Clock nets that feed other clock buffers keep to Metal4 and above. Kept to Metal5 and TopMetal1,
# where TopMetal1 is their only vertical layer, they left 4,051 overflows on it after three passes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Reserve routing capacity
# Usage stays below half of every layer, so the reserve is kept small. On the tree of run c3,
# reserves of 0.5, 0.3 and 0.1 still overflowed after 23 passes (over 20 minutes at four threads),
# while 0.3, 0.15 and 0.05 routed with no overflow in 3 minutes 54 seconds.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# Count only the TopMetal1 tracks that the detailed router can fill
# TopMetal1's tracks lie 2.28 um apart, but a minimum wire (1.64 um) with its spacing (1.64 um)
# needs 3.28 um, so only every second track holds a wire, 1.6 wires in a 7.2 um routing cell. The
# router counted three or four tracks there. Run g12 laid 36,722 um of TopMetal1 over the SRAMs'
# interiors, where Metal1 to Metal4 are obstructed, and its detailed routing (r8) stalled over the
# LTF buffer array, where the crossings fell back to Metal4 and Metal5 and shorted to the SRAMs'
# supply pins and straps (1,026 markers after five passes). A reserve of 0.35 leaves one or two.
set_global_routing_layer_adjustment TopMetal1 0.35

# Route globally
# The router stops after 30 passes and the overflow left is judged below. It writes a congestion
# report only while cells overflow, so the reports of an earlier run go first.
file delete {*}[glob -nocomplain $build/grt/congestion*.rpt]
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/grt/congestion.rpt -verbose
puts "grt: global route done after [elapsed] s"

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_latency -clocks clk_core
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair slew, capacitance and fanout, with margin for the extracted wire
# Run f3 left 79 pins over the slew limit and 38 over the capacitance limit at sign-off after a
# repair without margin here, on nets whose extracted wire exceeded the global-route estimate.
# Slew is repaired to half the limit, as at placement and after the tree (trial T1).
repair_design -slew_margin 50 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Balance the taps on the global routes
# The tree stage balanced the taps on placement estimates with one wire RC for every clock net.
# The global routes give each clock net its layers and its detours, so the taps are balanced again
# on them, up to two rounds. After the balancing's odb edits the next repair stopped on EST-0104
# (run g5) unless the parasitics were estimated afresh from placement first (trial K5).
set pad_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    lassign [balance_taps grt] added removed
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/grt/congestion_balance.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {$added + $removed == 0} break
}
set means [tap_arrivals]
puts [format "grt: tap means %.3f to %.3f ns on the global routes" \
    [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}]]
report_clock_latency -clocks clk_core

# Repair setup at the slow corner
# Buffer removal is skipped, because its slew estimate ran for over twenty minutes on this netlist
# without a single move. Buffering stays on here: the global routes put the lane clock gates'
# enables, which run from the scheduler to the gates at their box centres, at -3.3 ns after slew
# repair, and sizing cannot split those wires (trial R2 on the tree of run c3: -3.30 ns to -0.89 ns
# with 306 buffers).
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal
puts "grt: setup repaired after [elapsed] s"

# Repair hold at both corners with the delay cells of the hold list
repair_hold 0.08
puts "grt: hold repaired after [elapsed] s"

# Legalize and route the repairs
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair_timing.rpt

# Repair antennas on the global routes
# Diodes inserted after detailed routing reopened Metal4 over the SRAMs (run r1), so they go in here
# and the detailed router takes them in its first pass.
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_placement
set antenna_nets [check_antennas -report_file $build/grt/antenna.rpt]
puts "grt: $antenna_nets antenna nets left on the global routes after [elapsed] s"

# Judge the global routes before detailed routing
# Detailed routing takes most of the run, so a design that overflows or misses setup by more than
# 1.5 ns at global route stops here. The first full pass read -1.24 ns here against -0.48 ns after
# the tree, so the bar is set for getting a routed database, not for closure.
# ROUTE_OVERFLOW_LIMIT and ROUTE_WNS_LIMIT change the bar for a trial run.
set worst_setup_allowed [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -1.5}]
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/grt/timing_grt_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/grt/timing_grt_fast.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set worst_setup [sta::worst_slack_cmd max]
if {$worst_setup < $worst_setup_allowed * 1e-9} {
    write_db $build/grt/grt_failed.odb
    stage_error [format "setup misses by %.3f ns at global route" [expr {-$worst_setup * 1e9}]]
}
set overflows 0
if {[file exists $build/grt/congestion_repair_timing.rpt]} {
    set file [open $build/grt/congestion_repair_timing.rpt]
    set overflows [regexp -all {violation type} [read $file]]
    close $file
}
puts "grt: $overflows overflowing global route cells"
if {$overflows > [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]} {
    write_db $build/grt/grt_failed.odb
    stage_error "global route overflows in $overflows cells"
}

write_db $build/grt/ulsync.odb
puts "grt: wrote $build/grt/ulsync.odb after [elapsed] s"
