# Stage session set-up

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)

# Load both timing corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

set stage_start [clock seconds]
proc elapsed {} {
    return [expr {[clock seconds] - $::stage_start}]
}

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

# Read an SDC file and stop on any warning, so that a name that matches nothing fails the stage.
proc read_constraints {path} {
    set ::sdc_warnings 0
    rename ::sta::sta_warn ::sta::sta_warn_counted
    proc ::sta::sta_warn {id message} {
        incr ::sdc_warnings
        ::sta::sta_warn_counted $id $message
    }
    read_sdc $path
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_counted ::sta::sta_warn
    if {$::sdc_warnings} {
        stage_error "$::sdc_warnings warnings while reading $path"
    }
}

# Stop on unconstrained endpoints, unclocked registers and other gaps in the constraints. Before
# the chains are stitched, scan inputs that nothing drives yet may be left out.
proc check_constraints {{unstitched 0}} {
    set gaps 0
    foreach gap [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $gap 1 end]
        if {$unstitched} {
            set objects [lsearch -all -inline -not -glob $objects */SCD]
        }
        if {[llength $objects] == 0} continue
        puts "check_setup: [lindex $gap 0]"
        foreach object $objects {
            puts "  $object"
        }
        incr gaps [llength $objects]
    }
    if {$gaps} {
        stage_error "check_setup found $gaps gaps in the constraints"
    }
    puts "check_setup: clean"
}

# Stop on a supply pin that is not on VDD or VSS
proc check_supply_pins {} {
    set unjoined 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                incr unjoined
            }
        }
    }
    if {$unjoined} {
        stage_error "$unjoined supply pins are not joined"
    }
    puts "supply: every supply pin joined"
}
