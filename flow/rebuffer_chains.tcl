# Chains of rebuffering cells
#
# repair_timing can string dozens of single-fanout buffers along one path and then fail on it: 27
# buf_1 between two nor2_2 gates 5 um apart in run e1. Every rebuffering cell in a run of three or
# more is listed, so that the stage removes them and repairs the paths again by sizing.

# The only cell that a buffer's output drives, if it drives one cell and no port
proc single_load {inst} {
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} { return "" }
    return [[lindex $loads 0] getInst]
}

# The rebuffering cell that drives a cell and nothing else, if there is one
proc rebuffer_driver {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match rebuffer* [$source getName]] || [single_load $source] ne $inst} { return "" }
    return $source
}

# Names of the rebuffering cells in runs of three or more
proc rebuffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || [rebuffer_driver $inst] ne ""} continue
        set chain [list $inst]
        set next [single_load $inst]
        while {$next ne "" && [string match rebuffer* [$next getName]]} {
            lappend chain $next
            set next [single_load $next]
        }
        if {[llength $chain] >= 3} {
            lappend chained {*}[lmap member $chain {$member getName}]
        }
    }
    return $chained
}
