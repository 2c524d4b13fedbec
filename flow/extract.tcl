# ULSYNC extraction of a routed database

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/spef_scale.tcl
read_db $::env(EXTRACT_DB)
source $rc_script
set block [ord::get_db_block]
set spef $::env(EXTRACT_SPEF)
set stem [file rootname $spef]

# Extract with the kit's OpenRCX rules
# The extractor's output is kept, because a warning of it can be the only sign of a cut wire.
define_process_corner -ext_model_index 0 X
utl::teeStringBegin
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set messages [utl::teeStringEnd]
write_spef $spef
puts "extract: wrote $spef after [elapsed] s"

# Root of a node in a net's resistor graph
proc node_root {parents_name node} {
    upvar $parents_name parents
    while {$parents($node) ne $node} {
        set parents($node) $parents($parents($node))
        set node $parents($node)
    }
    return $node
}

# Read each net's pins and resistor graph from the SPEF
# The extractor writes only the pins that its wire reaches from the driver. A pin that the wire
# misses is left out of the net's *CONN list without a warning (a Via1 taken out at a sink), and a
# wire cut at the port starts from no pin (RCX-0114) and loses the port. So each net's list is
# compared with the database below, and its pins must share one resistor graph.
set map {}
set extracted {}
set split {}
set section header
set input [open $spef]
while {[gets $input line] >= 0} {
    switch -glob -- $line {
        {\*NAME_MAP} {
            set section names
        }
        {\*D_NET *} {
            set net [lindex $line 1]
            if {[dict exists $map $net]} {
                set net [dict get $map $net]
            }
            set pins {}
            array unset parents
            set section pins
        }
        {\*CONN} - {\*CAP} {
        }
        {\*P *} - {\*I *} {
            set node [lindex $line 1]
            lappend pins $node
            set parents($node) $node
        }
        {\*RES} {
            set section resistors
        }
        {\*END} {
            set roots {}
            foreach pin $pins {
                dict set roots [node_root parents $pin] 1
            }
            if {[dict size $roots] > 1} {
                lappend split $net
            }
            set names {}
            foreach pin $pins {
                if {[regexp {^(\*\d+):(.+)$} $pin -> index terminal]} {
                    set pin [dict get $map $index]/$terminal
                }
                lappend names [string map {\\ {}} $pin]
            }
            dict set extracted [string map {\\ {}} $net] [lsort $names]
            set section header
        }
        default {
            if {$section eq "resistors"} {
                lassign $line number from to
                foreach node [list $from $to] {
                    if {![info exists parents($node)]} {
                        set parents($node) $node
                    }
                }
                set parents([node_root parents $from]) [node_root parents $to]
            } elseif {$section eq "names" && [llength $line] == 2} {
                dict set map {*}$line
            }
        }
    }
}
close $input
if {$section ne "header"} {
    stage_error "$spef ends inside a net"
}

# Compare each net's pins with the database
set opens {}
set checked 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $pins] < 2} continue
    incr checked
    set name [string map {\\ {}} [$net getName]]
    set pins [lsort [string map {\\ {}} $pins]]
    if {![dict exists $extracted $name]} {
        lappend opens "$name: not extracted"
    } elseif {[dict get $extracted $name] ne $pins} {
        set missing {}
        foreach pin $pins {
            if {$pin ni [dict get $extracted $name]} {
                lappend missing $pin
            }
        }
        lappend opens "$name: extracted pins [dict get $extracted $name], wire misses {$missing}"
    }
}
foreach net $split {
    lappend opens "$net: resistor graph in parts"
}
set warnings [regexp -all -inline -line {^\[WARNING RCX-\d+\].*$} $messages]

# Report and stop on an open net
if {![dict exists $extracted clk_core]} {
    stage_error "clk_core is not in $spef"
}
puts "connectivity: clk_core joins [dict get $extracted clk_core]"
puts "connectivity: $checked nets of two or more pins checked, [llength $opens] open, [llength $warnings] extraction warnings"
foreach open [lrange $opens 0 49] {
    puts "connectivity: open $open"
}
foreach warning $warnings {
    puts "connectivity: $warning"
}
if {$checked == 0 || [llength $opens] || [llength $warnings]} {
    stage_error "connectivity check failed on $::env(EXTRACT_DB)"
}
puts "connectivity: every net joins all of its pins"

# Time the extraction at both corners
# Sign-off reads the nominal extraction with its capacitance scaled by corner.
foreach corner {slow fast} {
    write_scaled_spef $spef ${stem}_$corner.spef [dict get $wire_scale $corner]
    read_spef -corner $corner ${stem}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
set figures [dict create \
    setup_slow [sta::worst_slack -corner slow -max] \
    tns_slow [sta::total_negative_slack -corner slow -max] \
    setup_fast [sta::worst_slack -corner fast -max] \
    hold_slow [sta::worst_slack -corner slow -min] \
    hold_fast [sta::worst_slack -corner fast -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > ${stem}_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > ${stem}_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
set output [open ${stem}_timing.txt w]
puts $output $figures
close $output
dict for {figure value} $figures {
    puts [format "extract: %-10s %8.3f ns" $figure $value]
}
puts "extract: done after [elapsed] s"
