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
