# Stand-alone constraints of one mode at one corner

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set source_sdc [file normalize $::env(FLOW_DIR)/../constraints/$mode.sdc]
set target $views/ulsync_${mode}_$corner.sdc

# STANDALONE_SDC names a file to check in place of the one this script writes,
# e.g. a copy with one budget changed, which the check must fail.
set checked [expr {[info exists ::env(STANDALONE_SDC)] ? $::env(STANDALONE_SDC) : "$target.new"}]

set misses 0
proc verdict {ok message} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}
proc give_up {message} {
    puts "FAIL: $message"
    puts "views_sdc: FAIL"
    exit 1
}

# Load one corner with its extracted parasitics
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $final/ulsync.odb
read_spef -corner $corner $views/ulsync_$corner.spef
puts "views_sdc: $mode at $corner on $final/ulsync.odb"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
report_worst_slack -max

# Find the clocks whose arrival the budgets count from
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel
set references [dict create]
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set references $variable $clock
    }
}
if {[dict size $references] == 0} {
    give_up "$source_sdc sets no budget against at_mean_arrival"
}

# Measure each reference register's clock arrival, early and late
# An input delay with a reference pin counts from the pin's late arrival for -max and its early
# arrival for -min, and so does an output delay, so each budget resolves to two numbers.
set arrival [dict create]
set reference_pin [dict create]
foreach clock [lsort -unique [dict values $references]] {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        give_up "at_mean_arrival $clock gave no reference pin: the clock is not propagated"
    }
    set pin [lindex $words $index+1]
    dict set reference_pin $clock [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            give_up "no propagated $clock arrival at [get_full_name $pin]"
        }
        dict set arrival $clock $side [sta::time_sta_ui [$path arrival]]
    }
    puts [format "views_sdc: %s reaches %s at %.4f ns early and %.4f ns late" $clock [get_full_name $pin] \
        [dict get $arrival $clock min] [dict get $arrival $clock max]]
}

# Resolve each budget line into plain numbers
proc resolved {command clock side budget} {
    set time [dict get $::arrival $clock $side]
    set value [expr {$command eq "set_input_delay" ? $budget + $time : $budget - $time}]
    return [format "%s -clock %s -%s %.4f" $command $clock $side $value]
}

set output {}
lappend output "# ULSYNC [expr {$mode eq "func" ? "functional" : "scan shift"}] mode at the $corner corner, with resolved port budgets"
lappend output "# Written by flow/views_sdc.tcl from constraints/$mode.sdc and the final database"
lappend output ""
set first [lsearch -not -regexp [lrange $lines 1 end] {^\s*$}]
foreach line [lrange $lines [expr {$first + 1}] end] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        lappend output "set_propagated_clock \[all_clocks\]"
        foreach clock [dict keys $arrival] {
            lappend output [format "# Mean arrival of %s at the %s corner: %s, %.4f ns early and %.4f ns late" $clock $corner \
                [dict get $reference_pin $clock] [dict get $arrival $clock min] [dict get $arrival $clock max]]
        }
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
        continue
    }
    if {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
        if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(\S+)\s+(\[get_ports .*\]|\$\w+)\s*$} \
                $line -> command variable side budget objects] || ![string is double -strict $budget]} {
            give_up "cannot resolve this line of $source_sdc: $line"
        }
        if {![dict exists $references $variable]} {
            give_up "\$$variable is no at_mean_arrival result in $source_sdc"
        }
        set clock [dict get $references $variable]
        set sides [expr {$side eq "" ? {max min} : $side}]
        foreach side $sides {
            lappend output "[resolved $command $clock $side $budget] $objects"
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|^\s*source\s} $line]} {
        give_up "line of $source_sdc still needs the sign-off helper: $line"
    }
    lappend output $line
}

# Write the stand-alone file
if {![info exists ::env(STANDALONE_SDC)]} {
    set channel [open $checked w]
    puts $channel [string trimright [join $output \n]]
    close $channel
}
if {![file readable $checked]} {
    give_up "cannot read $checked"
}

# List the port delays that the timer holds for the mode
# write_sdc gives one line for each port, clock and side, with its reference pin.
set record $views/logs/ulsync_${mode}_$corner.record.sdc
write_sdc -no_timestamp -digits 6 $record
set expected [dict create]
set channel [open $record]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))?(?: -add_delay)?(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(.+)\}\]$} \
            $line -> direction budget clock side pin port]} {
        close $channel
        give_up "cannot read this line of the timer's constraints: $line"
    }
    if {$pin ne "" && (![dict exists $reference_pin $clock] || $pin ne [dict get $reference_pin $clock])} {
        close $channel
        give_up "$port counts from $pin, not from the measured register of $clock"
    }
    foreach side [expr {$side eq "" ? {max min} : $side}] {
        set time [expr {$pin eq "" ? 0.0 : [dict get $arrival $clock $side]}]
        dict set expected [list $port $direction $side] [list $clock [expr {$direction eq "input" ? $budget + $time : $budget - $time}]]
    }
}
close $channel
puts "views_sdc: the timer holds [dict size $expected] port delays"

# Read the port delays of the stand-alone file
# Each delay line is evaluated for its ports, so that a pattern or a variable of the file counts as written.
set written [dict create]
set channel [open $checked]
set text [read $channel]
close $channel
set scope [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s*set\s+(\w+)\s+(\[get_ports .*\])\s*$} $line -> variable objects]} {
        dict set scope $variable $objects
        continue
    }
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
    if {![regexp {^set_(input|output)_delay -clock (\w+) -(min|max) (\S+) (\[get_ports .*\]|\$(\w+))\s*$} \
            $line -> direction clock side value objects variable]} {
        verdict 0 "unreadable port delay in [file tail $checked]: $line"
        continue
    }
    if {$variable ne ""} {
        if {![dict exists $scope $variable]} {
            verdict 0 "\$$variable is not set before it is used in [file tail $checked]"
            continue
        }
        set objects [dict get $scope $variable]
    }
    foreach port [eval [string range $objects 1 end-1]] {
        set key [list [get_full_name $port] $direction $side]
        if {[dict exists $written $key]} {
            verdict 0 "[lindex $key 0] has two $side ${direction} delays in [file tail $checked]"
        }
        dict set written $key [list $clock $value]
    }
}

# Compare every port delay with the timer's
set matched 0
set unlike 0
dict for {key entry} $expected {
    lassign $key port direction side
    lassign $entry clock value
    if {[dict exists $written $key]} {
        lassign [dict get $written $key] written_clock written_value
        if {$written_clock eq $clock && abs($written_value - $value) <= 0.00006} {
            incr matched
            continue
        }
        set found [format "%s %.4f ns" $written_clock $written_value]
    } else {
        set found "none"
    }
    if {[incr unlike] <= 10} {
        puts [format "  %s %s %s delay: %s in the file, %s %.4f ns resolved from the timer" $port $side $direction $found $clock $value]
    }
}
set extra [llength [lmap key [dict keys $written] { if {[dict exists $expected $key]} continue; set key }]]
verdict [expr {$matched == [dict size $expected] && $matched > 0}] \
    "$matched of [dict size $expected] port delays resolved to the timer's reference arrival"
verdict [expr {$extra == 0}] "$extra port delays that the mode's constraints do not set"

# Check the rule of early and late arrival on the timed input ports
# The worst path from every input, at both sides, starts at the port's external arrival.
set inputs [lsort -unique [lmap key [dict keys $expected] { if {[lindex $key 1] ne "input"} continue; lindex $key 0 }]]
set checked_starts 0
set late_starts 0
foreach side {max min} {
    foreach end [sta::find_timing_paths -from [get_ports $inputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set pin [$start pin]
        if {![$pin is_top_level_port]} continue
        set key [list [get_full_name $pin] input $side]
        if {![dict exists $expected $key]} continue
        set value [lindex [dict get $expected $key] 1]
        set start_time [sta::time_sta_ui [$start arrival]]
        if {abs($start_time - $value) > 0.00006} {
            if {[incr late_starts] <= 10} {
                puts [format "  %s starts at %.4f ns (%s), its resolved delay is %.4f ns" [lindex $key 0] $start_time $side $value]
            }
        }
        incr checked_starts
    }
}
verdict [expr {$checked_starts > 0 && $late_starts == 0}] "$checked_starts input paths, $late_starts of them not starting at their resolved delay"

if {$misses} {
    puts "views_sdc: FAIL"
    exit 1
}
if {![info exists ::env(STANDALONE_SDC)]} {
    file rename -force $checked $target
    puts "views_sdc: wrote $target"
}
puts "views_sdc: PASS"
