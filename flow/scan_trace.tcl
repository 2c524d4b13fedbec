# Scan netlist tracing

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The driving pin of a net, looking through buffers: an ITerm, a BTerm or NULL.
proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} { return [net_driver [[$inst findITerm A] getNet]] }
        return $iterm
    }
    return NULL
}

# The loads of a net, looking through buffers.
proc net_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[net_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc clock_domain {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while 1 {
        if {$net eq "NULL"} { return "" }
        if {[info exists ::clock_of([$net getName])]} { return $::clock_of([$net getName]) }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} {
            set ::clock_of([$net getName]) [$driver getName]
            return [$driver getName]
        }
        set source [$driver getInst]
        foreach input {CLK A} {
            set iterm [$source findITerm $input]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
}

# A synchronizer's first stage is the first_stage register of a sync_2ff. Any other register that
# takes its D straight from a register of the other clock, or takes a constant while a reset port
# clears it, is treated alike.
proc is_first_stage {inst} {
    if {[string match *.first_stage* [$inst getName]]} { return 1 }
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return 0 }
    set source [$driver getInst]
    if {[$source findITerm SCD] ne "NULL"} {
        return [expr {[clock_domain $source CLK] ne [clock_domain $inst CLK]}]
    }
    if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
        set reset [net_driver [[$inst findITerm RESET_B] getNet]]
        return [string match *dbBTerm* $reset]
    }
    return 0
}

# Follow chain from a scan input port to a scan output port: {registers and latches} {end port}.
proc trace_chain {port} {
    set cells {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set next {}
        set end ""
        foreach load [net_loads $net] {
            if {[string match *dbBTerm* $load]} {
                set end [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SCD" || [[[$load getInst] getMaster] getName] eq $::lockup_latch} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] > 1} { error "chain from $port forks after [llength $cells] cells" }
        if {[llength $next] == 0} { return [list $cells $end] }
        set cell [lindex $next 0]
        if {$cell in $cells} { error "chain from $port loops at [$cell getName]" }
        lappend cells $cell
        set net [[$cell findITerm Q] getNet]
    }
}
