# Worst setup path to each listed endpoint, at one stage, with the parasitics that stage sees
#
# A tool for the correlation record, not a check. Env: TRACE_STAGE (place, grt or signoff), TRACE_DB,
# TRACE_SPEF (signoff only, the nominal SPEF), TRACE_ENDPOINTS (one endpoint pin a line, as
# make check-slack writes them), TRACE_OUT (report file). Timed at the slow corner in func mode
# with the flow's constraints, as make check-slack times them.

set flow $::env(FLOW_DIR)
set stage $::env(TRACE_STAGE)
source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
define_corners slow
foreach lib $libs(slow) {
    read_liberty -corner slow $lib
}
read_db $::env(TRACE_DB)
source $rc_script
switch $stage {
    place {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    signoff {
        source $flow/spef_scale.tcl
        set scaled [file rootname $::env(TRACE_OUT)]_slow.spef
        write_scaled_spef $::env(TRACE_SPEF) $scaled [dict get $wire_scale slow]
        read_spef -corner slow $scaled
    }
    default {
        puts "ERROR: unknown stage $stage"
        exit 1
    }
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $flow/flow.sdc

set wanted [dict create]
set file [open $::env(TRACE_ENDPOINTS)]
while {[gets $file line] >= 0} {
    set name [lindex [split [string trim $line]] end]
    if {$name ne ""} {
        dict set wanted $name 1
    }
}
close $file

# Time the design before listing the endpoints
# The endpoint list follows case analysis only once timing is updated, and the flow's constraints
# free the scan enable after the functional ones held it.
puts [format "trace_paths: %s worst setup slack %.3f ns" $stage [expr {[sta::worst_slack_cmd max] * 1e9}]]
set found 0
set out [open $::env(TRACE_OUT) w]
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $wanted $name]} continue
    incr found
    puts $out "#### endpoint $name"
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 3 -no_line_splits
    puts $out [sta::redirect_string_end]
}
close $out
puts "trace_paths: $stage, $found of [dict size $wanted] endpoints written to $::env(TRACE_OUT)"
if {$found != [dict size $wanted]} {
    exit 1
}
exit 0
