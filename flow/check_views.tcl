# Timing model against the block's own timing

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)

# VIEWS_LIB names another model to compare, e.g. one with a pin left out or one written with two
# corners loaded, which the check must fail.
set model_file [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$views/ulsync_$corner.lib"}]

# The model takes its checks and clock paths from the same timer, so they must agree to 5 ps.
# Its clock-to-output reads 30 to 46 ps later than the block's own paths at every load from 1 to
# 108 fF (slow corner, run f3), so it may differ by 60 ps.
set check_tolerance 0.005
set output_tolerance 0.060

set misses 0
proc verdict {ok message} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}
proc give_up {message} {
    puts "FAIL: $message"
    puts "check_views: FAIL"
    exit 1
}

# Read the Liberty groups into a tree
# Each group is a list {type name attributes groups}, and attributes a flat list of names and values.
proc read_liberty_groups {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text {} text
    set stack [list [list root "" {} {}]]
    set position 0
    set length [string length $text]
    while {$position < $length} {
        if {[regexp -start $position {\A\s*\Z} $text]} break
        if {[regexp -start $position -indices {\A\s*(\w+)\s*\(([^)]*)\)\s*\{} $text all type name]} {
            lappend stack [list [string range $text {*}$type] [string trim [string range $text {*}$name] {" }] {} {}]
        } elseif {[regexp -start $position -indices {\A\s*(\w+)\s*:\s*([^;\n]*?)\s*(?:;|\n)} $text all key value]} {
            set top [lindex $stack end]
            lset top 2 [concat [lindex $top 2] [list [string range $text {*}$key] [string trim [string range $text {*}$value] {"}]]]
            lset stack end $top
        } elseif {[regexp -start $position -indices {\A\s*(\w+)\s*\(([^)]*)\)\s*;} $text all key value]} {
            set top [lindex $stack end]
            lset top 2 [concat [lindex $top 2] [list [string range $text {*}$key] [string trim [string range $text {*}$value] {"}]]]
            lset stack end $top
        } elseif {[regexp -start $position -indices {\A\s*\}} $text all]} {
            if {[llength $stack] < 2} {
                error "unbalanced brace at character $position"
            }
            set closed [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set top [lindex $stack end]
            lset top 3 [concat [lindex $top 3] [list $closed]]
            lset stack end $top
        } else {
            error "unreadable text at character $position: [string range $text $position [expr {$position + 60}]]"
        }
        set position [expr {[lindex $all 1] + 1}]
    }
    if {[llength $stack] != 1} {
        error "[expr {[llength $stack] - 1}] groups left open"
    }
    return [lindex $stack 0]
}

proc groups_of {group type} {
    return [lsearch -all -inline -index 0 [lindex $group 3] $type]
}

proc attribute {group name} {
    set found ""
    foreach {key value} [lindex $group 2] {
        if {$key eq $name} { set found $value }
    }
    return $found
}

proc numbers {text} {
    set values [split [string map {" " ""} $text] ,]
    foreach value $values {
        if {![string is double -strict $value]} {
            error "'$value' is no number"
        }
    }
    return $values
}

# Interpolate a delay table of output load, as the timer does between its points
proc at_load {group load} {
    set delays [numbers [attribute $group values]]
    if {[attribute $group index_1] eq ""} {
        if {[llength $delays] != 1} {
            error "[llength $delays] values without an index"
        }
        return [lindex $delays 0]
    }
    set loads [numbers [attribute $group index_1]]
    if {[llength $loads] != [llength $delays]} {
        error "[llength $loads] loads and [llength $delays] delays"
    }
    if {[llength $delays] == 1} {
        return [lindex $delays 0]
    }
    set i 0
    while {$i < [llength $loads] - 2 && $load > [lindex $loads $i+1]} { incr i }
    lassign [lrange $loads $i $i+1] x0 x1
    lassign [lrange $delays $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Read the model's ports and arcs
# A figure's key is {port kind transition clock}.
if {[catch {read_liberty_groups $model_file} tree]} {
    give_up "cannot read $model_file: $tree"
}
set cells [groups_of [lindex [groups_of $tree library] 0] cell]
set cell [lsearch -inline -index 1 $cells ulsync]
if {$cell eq ""} {
    give_up "$model_file has no cell ulsync"
}
set model_pins {}
foreach group [lindex $cell 3] {
    switch [lindex $group 0] {
        pin { lappend model_pins $group }
        bus { lappend model_pins {*}[groups_of $group pin] }
    }
}
puts "check_views: [llength $model_pins] pins in $model_file"

# Read the port load, at which the clock-to-output tables are taken
set constraints $views/ulsync_func_$corner.sdc
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set load_lines [lsearch -all -inline -regexp $lines {^set_load\s+\S+\s+\[all_outputs\]}]
if {[llength $load_lines] != 1 || ![string is double -strict [lindex $load_lines 0 1]]} {
    give_up "$constraints sets no single load on all outputs"
}
set load [lindex $load_lines 0 1]

set model [dict create]
set model_ports [dict create]
if {[catch {
    foreach group $model_pins {
        set port [lindex $group 1]
        dict set model_ports $port 1
        foreach arc [groups_of $group timing] {
            set type [attribute $arc timing_type]
            set clock [attribute $arc related_pin]
            switch $type {
                setup_rising { set kind setup; set tables {rise_constraint rise fall_constraint fall} }
                hold_rising { set kind hold; set tables {rise_constraint rise fall_constraint fall} }
                rising_edge { set kind output; set tables {cell_rise rise cell_fall fall} }
                max_clock_tree_path { set kind "clock tree max"; set clock $port; set tables {cell_rise rise cell_fall fall} }
                min_clock_tree_path { set kind "clock tree min"; set clock $port; set tables {cell_rise rise cell_fall fall} }
                default { error "$port has an arc of type '$type'" }
            }
            foreach {table transition} $tables {
                set found [groups_of $arc $table]
                if {[llength $found] == 0} continue
                set value [at_load [lindex $found 0] $load]
                if {$kind eq "output"} {
                    dict set model [list $port "output late" $transition $clock] $value
                    dict set model [list $port "output early" $transition $clock] $value
                } else {
                    dict set model [list $port $kind $transition $clock] $value
                }
            }
        }
    }
} message]} {
    give_up "cannot read a figure of $model_file: $message"
}
puts "check_views: [dict size $model] figures in the model, clock-to-output at [expr {$load * 1000}] fF"

# Load the corner, the final database and its parasitics
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $final/ulsync.odb
set block [ord::get_db_block]

# Read the stand-alone constraints without the port drivers, and stop on any warning
set undriven $views/logs/check_views_$corner.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
set ::sdc_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_counted $id $message
}
read_sdc $undriven
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
verdict [expr {$::sdc_warnings == 0}] "[file tail $constraints] read alone with $::sdc_warnings warnings"
read_spef -corner $corner $views/ulsync_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Every port is a pin of the model
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [$bterm getIoType]
}
set missing [lmap port [dict keys $ports] { if {[dict exists $model_ports $port]} continue; set port }]
verdict [expr {[llength $missing] == 0}] "[dict size $ports] ports, [llength $missing] missing from the model [lrange $missing 0 4]"

# Take a port's own figures from its worst path to every endpoint
# Setup is the data delay less the capture clock's latency plus the register's setup time, hold
# the latency less the data delay plus the hold time, as the model counts them.
proc input_figures {port figures} {
    foreach {side kind} {max setup min hold} {
        foreach transition {rise fall} {
            set ends [sta::find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                if {[$end target_clk] eq "NULL" || [$end is_output_delay]} continue
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                set latency [$end target_clk_delay]
                set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                set value [sta::time_sta_ui $value]
                set key [list $port $kind $transition [get_name [$end target_clk]]]
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }
    return $figures
}

proc output_figures {port figures} {
    foreach {side kind} {max "output late" min "output early"} {
        foreach transition {rise fall} {
            foreach end [sta::find_timing_paths -${transition}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[[[[$end path] start_path] pin] is_top_level_port]} continue
                set clock [get_name [sta::get_property $end startpoint_clock]]
                dict set figures [list $port $kind $transition $clock] [sta::time_sta_ui [$end data_arrival_time]]
            }
        }
    }
    return $figures
}

proc clock_figures {port figures} {
    set clock [sta::find_clock $port]
    if {$clock eq "NULL"} {
        return $figures
    }
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach {side kind} {max "clock tree max" min "clock tree min"} {
            foreach transition {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
                if {$path eq "NULL"} continue
                set value [sta::time_sta_ui [expr {[$path arrival] - [$clock time $transition]}]]
                set key [list $port $kind $transition $port]
                if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
                    dict set figures $key $value
                }
            }
        }
    }
    return $figures
}

proc own_figures {} {
    set figures [dict create]
    dict for {port direction} $::ports {
        if {[sta::find_clock $port] ne "NULL"} {
            set figures [clock_figures $port $figures]
        } elseif {$direction eq "INPUT"} {
            set figures [input_figures $port $figures]
        } else {
            set figures [output_figures $port $figures]
        }
    }
    return $figures
}

# Time the block with its derates, then without, as the model is written
set start [clock seconds]
set derated [own_figures]
puts "check_views: [dict size $derated] own figures with the derates after [expr {[clock seconds] - $start}] s"
unset_timing_derate
report_worst_slack -max
report_worst_slack -min
set nominal [own_figures]
puts "check_views: [dict size $nominal] own figures without derates after [expr {[clock seconds] - $start}] s"

# Compare figure by figure
# The model times every path from an input whatever the exceptions between clocks, so it keeps
# the hold of a path whose setup the constraints bound and whose hold they waive (a crossing).
set only_own [lmap key [dict keys $nominal] { if {[dict exists $model $key]} continue; set key }]
set waived {}
set only_model {}
foreach key [dict keys $model] {
    if {[dict exists $nominal $key]} continue
    if {[lindex $key 1] eq "hold" && [dict exists $nominal [lreplace $key 1 1 setup]]} {
        lappend waived $key
    } else {
        lappend only_model $key
    }
}
foreach key [lrange $only_own 0 9] { puts "  missing from the model: $key" }
foreach key [lrange $only_model 0 9] { puts "  not in the block's own timing: $key" }
foreach key $waived { puts "  hold waived by the constraints, kept by the model: $key" }
verdict [expr {[llength $only_own] == 0}] "[llength $only_own] own figures missing from the model"
verdict [expr {[llength $only_model] == 0}] "[llength $only_model] model figures that the block's own timing lacks, [llength $waived] waived holds aside"

set unpaired [lmap key [dict keys $nominal] { if {[dict exists $derated $key]} continue; set key }]
verdict [expr {[llength $unpaired] == 0}] "[llength $unpaired] own figures without derates that have none with them [lrange $unpaired 0 2]"

set table [dict create]
set outside 0
dict for {key own} $nominal {
    if {![dict exists $model $key] || ![dict exists $derated $key]} continue
    lassign $key port kind transition clock
    set value [dict get $model $key]
    set difference [expr {$value - $own}]
    set difference_derated [expr {$value - [dict get $derated $key]}]
    set tolerance [expr {[string match "output*" $kind] ? $output_tolerance : $check_tolerance}]
    if {abs($difference) > $tolerance} {
        if {$outside < 10} {
            puts [format "  %s %s %s: model %.4f ns, own %.4f ns" $port $kind $transition $value $own]
        }
        incr outside
    }
    regsub {\[\d+\]$} $port {} group
    set row [list $group $kind]
    if {![dict exists $table $row]} {
        dict set table $row [dict create ports {} model $value own $own difference 0.0 derated 0.0]
    }
    set entry [dict get $table $row]
    dict lappend entry ports $port
    set worse [expr {$kind in {"output early" "clock tree min"} ? "min" : "max"}]
    dict set entry model [tcl::mathfunc::$worse [dict get $entry model] $value]
    dict set entry own [tcl::mathfunc::$worse [dict get $entry own] $own]
    if {abs($difference) > abs([dict get $entry difference])} { dict set entry difference $difference }
    if {abs($difference_derated) > abs([dict get $entry derated])} { dict set entry derated $difference_derated }
    dict set table $row $entry
}

# Print the differences by port group
puts ""
puts "Model less own timing at $corner, in ns (largest difference of each group)"
puts [format "%-12s %-15s %5s %9s %9s %9s %9s" group kind ports model own nominal "5% OCV"]
foreach row [lsort -index 0 [lsort -index 1 [dict keys $table]]] {
    set entry [dict get $table $row]
    puts [format "%-12s %-15s %5d %9.4f %9.4f %+9.4f %+9.4f" {*}$row [llength [lsort -unique [dict get $entry ports]]] \
        [dict get $entry model] [dict get $entry own] [dict get $entry difference] [dict get $entry derated]]
}
puts ""
verdict [expr {[dict size $table] > 0 && $outside == 0}] \
    "$outside figures differ from the block's own, without derates, by more than 5 ps (checks, clock tree) or 60 ps (clock-to-output)"
puts "check_views: the model carries no derate, so the column 5% OCV is not judged"

if {$misses} {
    puts "check_views: FAIL"
    exit 1
}
puts "check_views: PASS"
