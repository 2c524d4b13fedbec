# ULSYNC repairs on the extracted routes

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
set build $::env(BUILD_DIR)
set eco $build/eco

# Extract the detailed routes in a session of their own
# Extraction drops the router's patches from the database that it runs on, so this session reads
# only the SPEF that it writes.
exec env EXTRACT_DB=$build/route/ulsync.odb EXTRACT_SPEF=$eco/routed.spef \
    openroad -no_splash -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr

# Derive the corner parasitics
# The slow corner takes the maximum wire capacitance and the fast corner the minimum, 12% above and
# below the nominal extraction, as the sign-off run's corner parasitics do.
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $eco/routed.spef > $eco/routed_$corner.spef
}

read_db $build/route/ulsync.odb
source $rc_script
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
puts "eco: read [llength [$block getInsts]] instances after [elapsed] s"

# Read the extracted parasitics
# The resizer times a net that it adds or changes on its own estimate. With the source left at the
# read SPEF it used none, so such nets had no wire (run e4: a new buf_1 drove 517 fF at 3.25 ns of
# slew). With the source set to placement, each changed net gets the fitted, corner-scaled layer RC
# on its Steiner tree, while every other net keeps its extracted parasitics (trial E3).
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed_$corner.spef
}
::est::set_parasitics_src placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical_before.rpt

# Remember the placement and the connections
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
proc connections {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set wiring {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wiring [$net getName] [connections $net]
}
global_route -start_incremental

# Balance the taps on the extracted clock
# The taps were balanced on placement estimates, and on the extracted routes of run f3 their mean
# arrivals spread over 0.73 ns.
set pad_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
balance_taps eco
set means [tap_arrivals]
puts [format "eco: tap means %.3f to %.3f ns on estimates of the changed nets" \
    [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}]]

# Put a clock buffer between a sink pin and its net
proc buffer_sink {iterm name} {
    global block pad_master
    set buffer [odb::dbInst_create $block $pad_master $name]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $link
    return $buffer
}

# Buffer clock sinks with a slow edge
# Detailed placement after the tree moved a few registers away from their cluster, up to 144 um,
# and one of them saw 220 ps of clock slew at the typical corner on run f3 (limit 150 ps). A
# register whose clock slew exceeds 200 ps at the slow corner gets a buffer beside it.
set slow_sinks 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin slew_max] > 0.2 && ![[[$iterm getInst] getMaster] isBlock]} {
        buffer_sink $iterm clock_near_$slow_sinks
        incr slow_sinks
    }
}
puts "eco: $slow_sinks clock sinks with over 200 ps of slew at the slow corner buffered"

# Repair slew, capacitance and fanout
repair_design
puts "eco: design repaired after [elapsed] s"

# Repair setup at the slow corner by sizing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
puts "eco: setup repaired after [elapsed] s"

# Delay the clock of registers that still capture late
# Sizing leaves some paths short, while the paths that their end registers launch have slack. Such
# a register gets clock buffers in front of its clock pin, one for about 130 ps, as long as its own
# launched paths keep 0.1 ns and its clock arrives by 2.6 ns without the derate, inside the
# specification's insertion delay of 2.7 ns. Hold repair follows.
set latest_clock [expr {2.6 * 1.05}]
set pad_delay_ns 0.13
set skewed 0
set skew_buffers 0
set skewed_registers {}
# Path ends go stale once the netlist changes, so only the endpoint names are kept.
set ends [lmap end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack] {get_full_name [get_property $end endpoint]}]
foreach end $ends {
    set pin [lindex [get_pins -quiet $end] 0]
    if {$pin eq "" || [$pin is_top_level_port]} continue
    set register [get_full_name [$pin instance]]
    if {[dict exists $skewed_registers $register]} continue
    dict set skewed_registers $register 1
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} continue
    set output [get_pins -quiet $register/Q]
    if {[llength $output] == 0} continue
    set need [expr {0.05 - [get_property $pin slack_max]}]
    set launched [get_property $output slack_max]
    set room [expr {[string is double -strict $launched] ? $launched - 0.1 : 10.0}]
    set late [expr {$latest_clock - 1e9 * [arrival [lindex [get_pins $register/CLK] 0]]}]
    set count [expr {min(int(ceil($need / $pad_delay_ns)), int(floor($room / $pad_delay_ns)), int(floor($late / $pad_delay_ns)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        buffer_sink $clock_pin clock_skew_$skew_buffers
        incr skew_buffers
    }
    if {$count > 0} {
        incr skewed
    }
}
puts "eco: $skew_buffers clock buffers delay $skewed registers"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
puts "eco: setup repaired again after [elapsed] s"

# Repair hold at both corners with the delay cells of the hold list
repair_hold 0.03
puts "eco: hold repaired after [elapsed] s"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Legalize the new and resized cells only
# Every other cell is locked meanwhile, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} $wiring {
    set net [$block findNet $name]
    if {$net ne "NULL" && [connections $net] ne $pins} {
        dict set touched $name $net
    }
}
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco: [dict size $touched] nets changed, $unrouted of them unrouted"

# Record the wires that the routing below must keep
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return "[$wire length] [$wire getLength]"
}
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    dict set kept [$net getName] [wire_signature $net]
}

# Route the changed nets
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
detailed_route -output_drc $eco/drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
puts "eco: detailed route done after [elapsed] s"

# Check that the untouched wires stayed as they were
# Run e4's routing rewrote clock trunk nets that the stage never changed and cut clk_core at its
# port pin, so a changed clock or port net stops the stage.
set rewired 0
set rewired_critical {}
dict for {name signature} $kept {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_signature $net] eq $signature} continue
    incr rewired
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        lappend rewired_critical $name
    }
}
puts "eco: $rewired of [dict size $kept] untouched nets were routed again"
if {[llength $rewired_critical]} {
    stage_error "routing changed [llength $rewired_critical] untouched clock or port nets: [lrange $rewired_critical 0 19]"
}

# Repair antennas on the detailed routes
# Each round puts diodes on the nets that still break the ratio and routes them in detail again.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: $antennas antenna nets before repair round $round"
    if {$antennas == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    check_placement
    detailed_route -output_drc $eco/drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
}

# Count what is left
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco/antenna.rpt]
set file [open $eco/violations.txt w]
puts $file "routing violations $violations"
puts $file "antenna violations $antennas"
close $file
puts "eco: $violations routing violations, $antennas antenna violations"

write_db $eco/ulsync.odb
puts "eco: wrote $eco/ulsync.odb after [elapsed] s"
