# ULSYNC repairs on the extracted routes

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set build $::env(BUILD_DIR)
set eco $build/eco
file mkdir $eco

read_db $build/route/ulsync.odb
source $rc_script
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
puts "eco: read [llength [$block getInsts]] instances after [elapsed] s"

# Take out the filler cells
# The final stage fills the rows again, and the legalizer needs the free sites.
remove_fillers
write_db $eco/round_0.odb

# Extract a round's database and read the figures of its extraction
# The extraction runs in a session of its own, because it reorders the wires of the database that
# it reads and drops the router's patches. That session stops on an open net.
proc extract_round {round} {
    global eco
    set start [clock seconds]
    if {[catch {exec env EXTRACT_DB=$eco/round_$round.odb EXTRACT_SPEF=$eco/round_$round.spef \
            openroad -no_splash -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr}]} {
        if {$round == 0} {
            stage_error "extraction or connectivity check of the routed database failed"
        }
        return {}
    }
    set file [open $eco/round_${round}_timing.txt]
    set figures [read $file]
    close $file
    dict set figures extract_time [expr {[clock seconds] - $start}]
    return $figures
}

# Report a round's figures on one line and in the stage's table
proc report_round {round figures} {
    global eco
    set line [list round $round]
    dict for {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        lappend line $name $value
    }
    puts "eco: $line"
    set file [open $eco/rounds.txt a]
    puts $file $line
    close $file
}

# Buffer a clock sink pin from its net
proc buffer_sink {iterm name} {
    global block sink_buffer
    set buffer [odb::dbInst_create $block $sink_buffer $name]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $link
}

# Route the block in detail
# The router keeps the wires of a routed database as its first routes, and where it kept a wire of
# the trunk's double-width rule it wrote some of its segments as single points. Run r9 rerouted with
# no change gave 39 such opens (clk_core off its port pin, 37 trunk and feeder nets, one signal), and
# 5 with the rule taken off. With the wires of every net of the rule destroyed first, they are
# routed again from their guides, as in the route stage (trial W1).
proc route_block {round} {
    global block eco
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: wires of $cleared nets of the trunk rule destroyed"
    detailed_route -output_drc $eco/drc_$round.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
}

# Count the pins that a round's extraction names over a slew or capacitance limit
proc electrical_misses {round} {
    global eco
    set file [open $eco/round_${round}_electrical.rpt]
    set report [read $file]
    close $file
    set count 0
    set in_section 0
    foreach line [split $report "\n"] {
        if {[regexp {^max } $line]} {
            set in_section [expr {$line in {"max capacitance" "max slew"}}]
        } elseif {$in_section && [regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    return $count
}

# Sorted pins of a net
proc connections {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Measure the routed database
file delete $eco/rounds.txt
set figures(0) [extract_round 0]
dict set figures(0) antenna_nets [check_antennas]
dict set figures(0) electrical [electrical_misses 0]
report_round 0 $figures(0)
set best 0
set sink_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]

# Repair and route in rounds
# Each round repairs on the last extraction, routes the whole block again and is extracted and
# timed. The router rewrites every net of a routed database, untouched clock trunks included (trial
# E5), so a round is judged only on its own extraction. A round that breaks hold, leaves router
# markers, or loses setup without leaving fewer antenna nets is not kept (see below), and the rounds
# end there. A further round, up to three, runs only if the last is kept and still misses setup or
# hold, or leaves antenna nets or pins over a slew or capacitance limit. The taps are not balanced again here, since the
# rerouted trunks do not keep the balance (run f4: one trunk 0.6 ns earlier). With the balancing
# and the clock delay step, the repairs of trial E5 reached -1.54 ns before routing, and -1.48 ns
# without them (trial E6).
for {set round 1} {$round <= 3} {incr round} {
    set previous [expr {$round - 1}]
    set round_start [elapsed]
    puts "eco: round $round from round $previous"

    # Read the previous round's extraction
    # Every net that the repairs add or change is timed on its placement Steiner tree, the rest on
    # their extraction (trial E3). The Steiner wire takes the fitted resistance of Metal2 to Metal5
    # (run f7), since the platform's 2.07 ohm/um is about five times the extraction's.
    foreach corner {slow fast} {
        read_spef -corner $corner $eco/round_${previous}_$corner.spef
    }
    ::est::set_parasitics_src placement
    set_scaled_wire_rc -signal 4.40e-04 1.735e-04
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min

    # Remember the placement and the connections
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set wiring {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set wiring [$net getName] [connections $net]
    }

    # Size up the drivers that the last extraction names over a slew or capacitance limit
    # The resizer sees a changed net only on its Steiner estimate, which misses routes that detour
    # around an SRAM. buffers.capture[0][136] drove 339 fF at the slow corner (limit 300 fF) in runs
    # f8 and f9, and fanout31008, a buf_1 of run f11's round 2, drove 325.8 fF. The driver of each
    # net named in the last extraction's electrical report takes the next larger size of its cell
    # that is not held back. The scan flip-flops are held back, so that only the scan map places
    # them, and take the scan map's larger size (sdfrbpq_2 allows 600 fF).
    set larger [dict create]
    foreach {plain scan} $scan_map {
        if {[regexp {^(.*)_1$} $scan -> stem] && [lsearch -exact $scan_map ${stem}_2] >= 0} {
            dict set larger $scan ${stem}_2
        }
    }
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {^(.*)_(\d+)$} $name -> stem drive] && $name ni $dont_use} {
                dict lappend sizes $stem [list $drive $name]
            }
        }
    }
    dict for {stem entries} $sizes {
        set entries [lsort -integer -index 0 $entries]
        for {set i 0} {$i < [llength $entries] - 1} {incr i} {
            set name [lindex $entries $i 1]
            if {![dict exists $larger $name]} {
                dict set larger $name [lindex $entries [expr {$i + 1}] 1]
            }
        }
    }
    set file [open $eco/round_${previous}_electrical.rpt]
    set report [read $file]
    close $file
    set drivers [dict create]
    set in_section 0
    foreach line [split $report "\n"] {
        if {[regexp {^max } $line]} {
            set in_section [expr {$line in {"max capacitance" "max slew"}}]
            continue
        }
        if {!$in_section || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set sized_drivers 0
    dict for {name inst} $drivers {
        set from [[$inst getMaster] getName]
        if {![dict exists $larger $from]} {
            puts "eco: $name ($from) over a limit, no larger size"
            continue
        }
        set master [[ord::get_db] findMaster [dict get $larger $from]]
        puts "eco: $name from $from to [$master getName]"
        $inst swapMaster $master
        incr sized_drivers
    }
    puts "eco: $sized_drivers drivers sized up for their load"

    # Buffer clock sinks with a slow edge
    # A register whose clock slew exceeds 200 ps at the slow corner gets a buffer beside it. Such
    # registers were moved away from their cluster by legalization after the tree (up to 144 um).
    set slow_sinks 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_property $pin slew_max] > 0.2 && ![[[$iterm getInst] getMaster] isBlock]} {
            buffer_sink $iterm clock_near_${round}_$slow_sinks
            incr slow_sinks
        }
    }
    puts "eco: $slow_sinks clock sinks buffered"

    # Repair slew, capacitance and fanout
    # Half the slew limit makes the repair buffer the long nets of the kit's only o21ai, which drive
    # about 120 fF in 1.4 ns on the angle unit's worst path (trial E9).
    repair_design -slew_margin 50 -cap_margin 20
    puts "eco: design repaired after [elapsed] s"

    # Repair setup at the slow corner, then take out chains of rebuffering cells
    # With buffering alone, the repair strung 27 buf_1 in series between two gates 5 um apart on
    # the worst path, which cost 3.2 ns on the next extraction (run e1: -1.320 ns from -0.695 ns).
    # Sizing alone cannot split the long nets of an o21ai_1, which has no larger size: on run e2's
    # last round one drove 83 fF in 0.67 ns at the end of the worst path. So the repair buffers,
    # every rebuffering cell in a run of three or more is removed, and sizing repairs those paths
    # again, as at placement.
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    set chained [rebuffer_chains $block]
    puts "eco: [llength $chained] rebuffering cells in chains of three or more"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering
    }
    puts "eco: setup repaired after [elapsed] s"

    # Repair hold at both corners
    repair_hold 0.03
    puts "eco: hold repaired after [elapsed] s"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    set repair_time [expr {[elapsed] - $round_start}]

    # Legalize the new and resized cells only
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

    # Route the block
    # The whole block is routed globally again, not incrementally. On r14's routes the incremental
    # route's update stopped with GRT-0703 after the setup repair had resized five gates, in four
    # starts of run e5, while the update after the slew repair alone passed (trial session).
    set route_start [elapsed]
    global_route -congestion_report_file $eco/congestion_$round.rpt
    route_block $round
    set route_time [expr {[elapsed] - $route_start}]
    puts "eco: detailed route done after [elapsed] s"
    write_db $eco/round_${round}_routed.odb

    # Repair antennas on the detailed routes
    # Each pass puts diodes on the nets that still break the ratio and routes the block again. One
    # pass took run r9's routes from 89 nets to 5 (trial A1), and each costs a whole detailed route.
    set antenna_start [elapsed]
    set antenna_counts {}
    for {set pass 1} {$pass <= 2} {incr pass} {
        set antennas [check_antennas]
        lappend antenna_counts $antennas
        puts "eco: $antennas antenna nets before repair pass $pass"
        if {$antennas == 0} break
        repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
        check_placement
        route_block $round
    }
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $eco/antenna_$round.rpt]
    set antenna_time [expr {[elapsed] - $antenna_start}]
    puts "eco: $violations routing violations, $antennas antenna nets after [elapsed] s"
    write_db $eco/round_$round.odb

    # Extract, check and time the round
    set figures($round) [extract_round $round]
    if {![dict exists $figures($round) setup_slow]} {
        puts "eco: round $round not kept, since its extraction or connectivity check failed"
        break
    }
    dict set figures($round) markers $violations
    dict set figures($round) antenna_nets $antennas
    dict set figures($round) electrical [electrical_misses $round]
    dict set figures($round) antenna_passes $antenna_counts
    dict set figures($round) nets_changed [dict size $touched]
    dict set figures($round) repair_time $repair_time
    dict set figures($round) route_time $route_time
    dict set figures($round) antenna_time $antenna_time
    report_round $round $figures($round)

    # Keep the round only if it gains
    # A round must route without markers and keep hold. It is kept if it loses neither setup WNS
    # nor TNS, or if it leaves fewer antenna nets for at most 50 ps of WNS, since an antenna net
    # fails sign-off whatever the slack. Run e3's round 1 took r12's antenna nets from 103 to 4 and
    # its TNS from -0.588 to -0.441 ns, but lost 21 ps of WNS, and the stage kept round 0.
    set wns [dict get $figures($round) setup_slow]
    set best_wns [dict get $figures($best) setup_slow]
    set hold [expr {min([dict get $figures($round) hold_slow], [dict get $figures($round) hold_fast])}]
    set best_hold [expr {min([dict get $figures($best) hold_slow], [dict get $figures($best) hold_fast])}]
    set gains_setup [expr {$wns >= $best_wns && [dict get $figures($round) tns_slow] >= [dict get $figures($best) tns_slow]}]
    set gains_antennas [expr {$antennas < [dict get $figures($best) antenna_nets] && $wns >= $best_wns - 0.05}]
    if {$violations > 0 || $hold < min(0.0, $best_hold) || !($gains_setup || $gains_antennas)} {
        puts "eco: round $round not kept"
        break
    }
    set best $round
    if {$wns >= 0.0 && $hold >= 0.0 && $antennas == 0 && [dict get $figures($round) electrical] == 0} break
}

# Write the best round's database
file copy -force $eco/round_$best.odb $eco/ulsync.odb
set file [open $eco/violations.txt w]
puts $file "best round $best"
puts $file "routing violations [expr {$best ? [dict get $figures($best) markers] : {not counted}}]"
puts $file "antenna violations [dict get $figures($best) antenna_nets]"
close $file
puts "eco: wrote $eco/ulsync.odb from round $best after [elapsed] s"
