# Stage slack against sign-off

set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set out [expr {[info exists ::env(SLACK_OUT)] ? $::env(SLACK_OUT) : "$build/checks/slack"}]
set databases [dict create \
    place [expr {[info exists ::env(SLACK_PLACE_DB)] ? $::env(SLACK_PLACE_DB) : "$build/place/ulsync.odb"}] \
    cts [expr {[info exists ::env(SLACK_CTS_DB)] ? $::env(SLACK_CTS_DB) : "$build/cts/ulsync.odb"}] \
    grt [expr {[info exists ::env(SLACK_GRT_DB)] ? $::env(SLACK_GRT_DB) : "$build/grt/ulsync.odb"}] \
    signoff [expr {[info exists ::env(SLACK_FINAL_DB)] ? $::env(SLACK_FINAL_DB) : "$build/final/ulsync.odb"}]]

# Time one stage's database
# The script runs itself once per stage with SLACK_STAGE set, and each run writes the setup slack
# of every endpoint at the slow corner.
if {[info exists ::env(SLACK_STAGE)]} {
    set stage $::env(SLACK_STAGE)
    set database [dict get $databases $stage]
    source $::env(TECH_DIR)/setup.tcl
    set_thread_count $::env(THREADS)
    define_corners slow
    foreach lib $libs(slow) {
        read_liberty -corner slow $lib
    }
    read_db $database
    source $rc_script
    puts "$stage: read $database"

    # Load the parasitics that the stage itself sees
    # The clock-tree stage estimates its clock wires with its own wire RC, taken from its script.
    switch $stage {
        place {
            estimate_parasitics -placement
        }
        cts {
            set channel [open $flow/cts.tcl]
            set clock_rc [regexp -all -inline -line {^\s*set_scaled_wire_rc\s+-clock\s.*$} [read $channel]]
            close $channel
            foreach command $clock_rc {
                eval $command
            }
            estimate_parasitics -placement
        }
        grt {
            estimate_parasitics -global_routing
        }
        signoff {
            set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : "[file rootname $database].spef"}]
            if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
                set spef $out/signoff.spef
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
                write_spef $spef
                puts "$stage: extracted $spef"
            }
            source $flow/spef_scale.tcl
            write_scaled_spef $spef $out/signoff_slow.spef [dict get $wire_scale slow]
            read_spef -corner slow $out/signoff_slow.spef
            puts "$stage: read $spef with the slow corner's wire scale"

            # Count the routed nets that the SPEF left without parasitics
            set scene [sta::cmd_scene]
            set lost {}
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set sta_net [sta::find_net [$net getName]]
                if {$sta_net eq "NULL" || [$sta_net wire_capacitance $scene max] == 0.0} {
                    lappend lost [$net getName]
                }
            }
            set file [open $out/unannotated.txt w]
            puts $file [join $lost "\n"]
            close $file
            puts "$stage: [llength $lost] routed nets without parasitics"
        }
    }

    # Read the functional constraints
    # The port budgets count from the mean clock arrival, so the parasitics go in first.
    if {$stage ne "place"} {
        set ::clock_tree_built 1
    }
    read_sdc $flow/flow.sdc
    puts [format "%s: worst setup slack %.3f ns" $stage [expr {[sta::worst_slack_cmd max] * 1e9}]]

    # Write the slack of every constrained endpoint
    set file [open $out/slack_$stage.txt w]
    set written 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            puts $file "$slack [get_full_name $pin]"
            incr written
        }
    }
    close $file
    puts "$stage: wrote $written endpoint slacks"
    exit 0
}

set misses 0
set items 0
proc verdict {ok message} {
    incr ::items
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}

# Read the limits
# Each stage's margin is read from its own script, so the check follows the flow. SLACK_MARGINS
# and SLACK_LIMIT replace them, e.g. SLACK_LIMIT=0.01 to see the check fail.
set endpoint_count [expr {[info exists ::env(SLACK_ENDPOINTS)] ? $::env(SLACK_ENDPOINTS) : 500}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.2}]
set scripts {place place.tcl cts cts.tcl grt global_route.tcl}
set margins [dict create]
dict for {stage script} $scripts {
    set channel [open $flow/$script]
    set text [read $channel]
    close $channel
    set found {}
    foreach line [regexp -all -inline -line {^\s*repair_timing\s.*-setup\M.*$} $text] {
        lappend found [expr {[regexp -- {-setup_margin\s+(\S+)} $line -> value] ? $value : 0.0}]
    }
    if {[llength $found]} {
        dict set margins $stage [tcl::mathfunc::min {*}$found]
    }
}
if {[info exists ::env(SLACK_MARGINS)]} {
    set margins [dict merge $margins $::env(SLACK_MARGINS)]
}
set stages [expr {[info exists ::env(SLACK_STAGES)] ? $::env(SLACK_STAGES) : "place cts grt"}]

# Run the sessions side by side
file mkdir $out
set sessions [concat $stages signoff]
set threads [expr {max(1, $::env(THREADS) / [llength $sessions])}]
set timeout [expr {[info exists ::env(SLACK_TIMEOUT)] ? $::env(SLACK_TIMEOUT) : 5400}]
set script [file normalize [info script]]
set channels [dict create]
foreach stage $sessions {
    file delete $out/slack_$stage.txt
    if {![file readable [dict get $databases $stage]]} {
        puts "check_slack_correlation: $stage database [dict get $databases $stage] is missing"
        continue
    }
    set ::env(SLACK_STAGE) $stage
    set ::env(THREADS) $threads
    dict set channels $stage [open "|timeout $timeout openroad -no_splash -no_init -threads $threads -exit $script >& $out/$stage.log" w]
    puts "check_slack_correlation: $stage session started on [dict get $databases $stage], log $out/$stage.log"
}
unset -nocomplain ::env(SLACK_STAGE)
set slacks [dict create]
file delete $out/unannotated.txt
dict for {stage channel} $channels {
    if {[catch {close $channel}]} {
        puts "check_slack_correlation: $stage session failed, see $out/$stage.log"
        continue
    }
    set table [dict create]
    set file [open $out/slack_$stage.txt]
    while {[gets $file line] >= 0} {
        set space [string first " " $line]
        dict set table [string range $line [expr {$space + 1}] end] [string range $line 0 [expr {$space - 1}]]
    }
    close $file
    dict set slacks $stage $table
    puts "check_slack_correlation: $stage session done, [dict size $table] endpoints"
}

# Mean and percentile of a list
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Require parasitics on every routed net at sign-off
set signoff_ok [dict exists $slacks signoff]
if {$signoff_ok} {
    set file [open $out/unannotated.txt]
    set lost [split [string trim [read $file]] "\n"]
    close $file
    verdict [expr {[llength $lost] == 0}] "sign-off: [llength $lost] routed nets without parasitics after read_spef\
        (limit 0)[expr {[llength $lost] ? ", e.g. [lrange $lost 0 2], listed in $out/unannotated.txt" : ""}]"
}

# Compare each stage's worst endpoints with sign-off
# The endpoints that are worst at sign-off are shown too, because a layer RC error can hide them
# from every earlier stage.
if {$signoff_ok} {
    set final_worst {}
    dict for {endpoint slack} [dict get $slacks signoff] {
        lappend final_worst [list $slack $endpoint]
    }
    set final_worst [lrange [lsort -real -index 0 $final_worst] 0 [expr {$endpoint_count - 1}]]
}
foreach stage $stages {
    set name [dict get {place placement cts "clock tree" grt "global route"} $stage]
    if {!$signoff_ok || ![dict exists $slacks $stage]} {
        verdict 0 "$name: no slack to compare, a session failed"
        continue
    }
    set table [dict get $slacks $stage]
    set final [dict get $slacks signoff]
    set worst {}
    dict for {endpoint slack} $table {
        lappend worst [list $slack $endpoint]
    }
    set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$endpoint_count - 1}]]
    set losses {}
    set missing 0
    set largest {0.0 ""}
    foreach pair $worst {
        lassign $pair slack endpoint
        if {![dict exists $final $endpoint]} {
            incr missing
            continue
        }
        set loss [expr {$slack - [dict get $final $endpoint]}]
        lappend losses $loss
        if {abs($loss) > abs([lindex $largest 0])} {
            set largest [list $loss $endpoint]
        }
    }
    verdict [expr {$missing == 0 && [llength $losses] > 0}] \
        "$name: [llength $losses] of [llength $worst] worst endpoints found at sign-off"
    if {![llength $losses]} continue
    set absolute [lmap loss $losses {expr {abs($loss)}}]
    set final_losses {}
    foreach pair $final_worst {
        lassign $pair slack endpoint
        if {[dict exists $table $endpoint]} {
            lappend final_losses [expr {[dict get $table $endpoint] - $slack}]
        }
    }
    puts [format "check_slack_correlation: %s slack %.3f to %.3f ns, loss to sign-off mean %.0f ps, 95th percentile %.0f ps, largest %.0f ps at %s" \
        $name [lindex $worst 0 0] [lindex $worst end 0] [expr {[mean $losses] * 1e3}] \
        [expr {[percentile $losses 0.95] * 1e3}] [expr {[lindex $largest 0] * 1e3}] [lindex $largest 1]]
    puts [format "check_slack_correlation: %s on the %d worst endpoints at sign-off, loss mean %.0f ps, 95th percentile %.0f ps" \
        $name [llength $final_losses] [expr {[mean $final_losses] * 1e3}] [expr {[percentile $final_losses 0.95] * 1e3}]]

    # Hold the global route to sign-off
    if {$stage eq "grt"} {
        set difference [tcl::mathfunc::max {*}$absolute]
        verdict [expr {$difference <= $limit + 1e-9}] [format \
            "global route against sign-off: worst difference %.0f ps (limit %.0f ps), mean %.0f ps, 95th percentile %.0f ps" \
            [expr {$difference * 1e3}] [expr {$limit * 1e3}] [expr {[mean $absolute] * 1e3}] [expr {[percentile $absolute 0.95] * 1e3}]]
    }

    # Hold the slack loss to the stage's margin
    if {![dict exists $margins $stage]} {
        verdict 0 "$name: no setup margin found in [dict get $scripts $stage]"
        continue
    }
    set margin [dict get $margins $stage]
    set loss [percentile $losses 0.95]
    verdict [expr {$loss <= $margin + 1e-9}] [format "%s: 95th percentile slack loss %.0f ps (limit: setup margin %.0f ps)" \
        $name [expr {$loss * 1e3}] [expr {$margin * 1e3}]]
}
if {!$signoff_ok} {
    verdict 0 "sign-off slack: session failed or database missing"
}

if {$misses} {
    puts "check_slack_correlation: FAIL, $misses of $items items miss"
    exit 1
}
puts "check_slack_correlation: PASS"
