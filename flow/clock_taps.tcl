# Clock tap procedures

# Latest rising arrival of the core clock at a pin at the slow corner
proc arrival {pin} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ clk_core \^} [$path tag]]} {
            set latest [expr {max($latest, [$path arrival])}]
        }
    }
    $paths finish
    return $latest
}

# Tap that a clock net hangs below
# tap_names is a dictionary of the tap buffers by name.
proc tap_of {net} {
    global tap_above tap_names
    set name [$net getName]
    if {![info exists tap_above($name)]} {
        set tap_above($name) ""
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[dict exists $tap_names [$inst getName]]} {
                set tap_above($name) [$inst getName]
            } elseif {[$inst findITerm A] ne "NULL"} {
                set tap_above($name) [tap_of [[$inst findITerm A] getNet]]
            }
        }
    }
    return $tap_above($name)
}

# Mean arrival at the registers and macros below each tap
proc tap_arrivals {} {
    global tap_above
    array unset tap_above
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set tap [tap_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$tap ne ""} {
            dict lappend times $tap [arrival $pin]
        }
    }
    return [dict map {tap values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Put a balancing buffer right after a tap
# pad_master is the buffer's master.
proc pad_after {tap name} {
    global pad_master
    set block [ord::get_db_block]
    set output [$tap findITerm X]
    set net [$output getNet]
    set pad [odb::dbInst_create $block $pad_master $name]
    $pad setLocation {*}[$tap getLocation]
    $pad setPlacementStatus PLACED
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    $output disconnect
    $output connect $link
    [$pad findITerm A] connect $link
    [$pad findITerm X] connect $net
    return $pad
}

# Balancing buffers that follow a tap, nearest first
proc pads_after {tap} {
    set pads {}
    set net [[$tap findITerm X] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend pads $next
        set net [[$next findITerm X] getNet]
    }
    return $pads
}

# Balance the taps by adding or taking out buffers after them
# Each tap gets or loses balancing buffers until its registers' mean arrival lies within half a
# buffer delay of the target, the latest mean that a tap keeps once all its balancing buffers are
# taken out. The stage names the new buffers clock_pad_STAGE_N; pad_master is their master.
proc balance_taps {stage} {
    global tap_names
    set block [ord::get_db_block]
    set tap_names {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock(_gate_\d+)?_(macro_)?tap(_\d+)?$} [$inst getName]]} {
            dict set tap_names [$inst getName] $inst
        }
    }
    set means [tap_arrivals]
    set pad_delay 130e-12
    set target 0.0
    dict for {name mean} $means {
        set pads [llength [pads_after [dict get $tap_names $name]]]
        set target [expr {max($target, $mean - $pads * $pad_delay)}]
    }
    set pad_number 0
    while {[$block findInst clock_pad_${stage}_$pad_number] ne "NULL"} {
        incr pad_number
    }
    set added 0
    set removed 0
    dict for {name mean} $means {
        set tap [dict get $tap_names $name]
        set change [expr {round(($target - $mean) / $pad_delay)}]
        set pads [pads_after $tap]

        # Take out the first buffers after the tap, joining the tap to the next one's input net
        for {} {$change < 0 && [llength $pads]} {incr change} {
            set pad [lindex $pads 0]
            set pads [lrange $pads 1 end]
            set link [[$tap findITerm X] getNet]
            set next [[$pad findITerm X] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $link
            [$tap findITerm X] connect $next
            incr removed
        }

        # Add buffers right after the tap
        for {} {$change > 0} {incr change -1} {
            pad_after $tap clock_pad_${stage}_$pad_number
            incr pad_number
            incr added
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "%s: tap means spread over %.3f ns, target %.3f ns, %d balancing buffers added, %d removed" \
        $stage [expr {$spread * 1e9}] [expr {$target * 1e9}] $added $removed]
    return [list $added $removed]
}
