# Core clock insertion delay and skew

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final/ulsync.odb"}]
set corners {slow typ fast}
set max_insertion 2.7
set max_skew 0.6

# Load every corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
source $rc_script
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
set block [ord::get_db_block]
puts "clock_report: read $database"

# Measure without the OCV derates
# Insertion delay and skew are nominal figures of each corner; the derates belong to the timing checks.
unset_timing_derate

# Extract a routed design, estimate a placed one
if {[[$block findNet clk_core] getWire] ne "NULL"} {
    set spef [file rootname $database]_clock_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    source $::env(FLOW_DIR)/spef_scale.tcl
    foreach corner $corners {
        if {[dict exists $wire_scale $corner]} {
            set corner_spef [file rootname $spef]_$corner.spef
            write_scaled_spef $spef $corner_spef [dict get $wire_scale $corner]
            read_spef -corner $corner $corner_spef
        } else {
            read_spef -corner $corner $spef
        }
    }
    set parasitics "extracted, with sign-off's wire scale at each corner"
} else {
    set_scaled_wire_rc -clock 3.0e-4 1.2e-4
    estimate_parasitics -placement
    set parasitics "placement estimate with trunk wires"
}

# Collect the sinks: register and macro clock pins
set sinks [all_registers -clock clk_core -clock_pins]
set macros 0
foreach pin $sinks {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr macros
    }
}
puts "clock_report: [llength $sinks] sinks on clk_core, $macros of them macro clock pins, $parasitics"

# Latest rising arrival of clk_core at a pin, by corner
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^} [$path tag] -> corner]} continue
        set time [$path arrival]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Measure and judge each corner
sta::worst_slack_cmd max
set misses 0
foreach corner $corners {
    set earliest {}
    set latest {}
    foreach pin $sinks {
        set time [dict get [arrivals $pin] $corner]
        if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time [get_full_name $pin]] }
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin]] }
    }
    set insertion [expr {[lindex $latest 0] * 1e9}]
    set skew [expr {([lindex $latest 0] - [lindex $earliest 0]) * 1e9}]
    set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "%s: %-4s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        $verdict $corner $insertion $max_insertion $skew $max_skew]
    puts [format "      earliest %.3f ns at %s" [expr {[lindex $earliest 0] * 1e9}] [lindex $earliest 1]]
    puts [format "      latest   %.3f ns at %s" $insertion [lindex $latest 1]]
}
if {$misses} {
    puts "clock_report: $misses corners miss"
    exit 1
}
puts "clock_report: every corner passes"
