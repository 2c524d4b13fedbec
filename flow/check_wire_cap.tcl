# Wire capacitance by layer, estimate against extraction

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(WIRECAP_DB)] ? $::env(WIRECAP_DB) : "$build/final/ulsync.odb"}]
set out [expr {[info exists ::env(WIRECAP_OUT)] ? $::env(WIRECAP_OUT) : "$build/checks/wire_cap"}]
# WIRECAP_LIMIT tightens the limit, e.g. to 0.001, to see the check fail.
set limit [expr {[info exists ::env(WIRECAP_LIMIT)] ? $::env(WIRECAP_LIMIT) : 0.10}]
set judged {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fitted {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set misses 0
set items 0
proc verdict {ok message} {
    incr ::items
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}
proc give_up {message} {
    verdict 0 $message
    puts "check_wire_cap: FAIL"
    exit 1
}

# Read the routed database
# The global-route guides stay in the database through detailed routing and fill, so the routed
# database holds both the routes that the estimate used and the wires that are extracted.
if {![file readable $database]} {
    give_up "cannot read $database"
}
define_corners slow
foreach lib $libs(slow) {
    read_liberty -corner slow $lib
}
read_db $database
source $rc_script
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]
file mkdir $out
puts "check_wire_cap: read $database"
if {![grt::have_routes]} {
    give_up "$database holds no global-route guides"
}
if {![grt::have_detailed_route $block]} {
    give_up "$database holds no detailed routes"
}

# Collect the signal and clock nets
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend nets $net
    }
}
puts "check_wire_cap: [llength $nets] nets"

# Look up each layer's unit capacitance in the estimate
# A layer that the RC script leaves out is estimated with the capacitance of its LEF definition.
set layer_index [dict create]
set index 0
foreach layer [$tech getLayers] {
    dict set layer_index [$layer getName] $index
    incr index
}
set estimate_unit [dict create]
foreach name $fitted {
    set layer [$tech findLayer $name]
    set unit [est::layer_capacitance $layer $scene]
    if {$unit == 0.0} {
        set unit [lindex [est::dblayer_wire_rc $layer] 1]
    }
    dict set estimate_unit $name [expr {$unit * 1e-6}]
}

# Estimate on the global routes as the flow does
estimate_parasitics -global_routing
set global_length [dict create]
foreach name $fitted {
    dict set global_length $name 0.0
}
set estimate_sum 0.0
set tool_sum 0.0
foreach net $nets {
    set lengths [grt::route_layer_lengths $net]
    foreach name $fitted {
        set length [expr {[lindex $lengths [dict get $layer_index $name]] / $dbu}]
        dict set global_length $name [expr {[dict get $global_length $name] + $length}]
        set estimate_sum [expr {$estimate_sum + $length * [dict get $estimate_unit $name]}]
    }
    set tool_sum [expr {$tool_sum + [[sta::find_net [$net getName]] wire_capacitance $scene max]}]
}
set estimate_error [expr {abs($estimate_sum - $tool_sum) / max($tool_sum, 1e-30)}]
verdict [expr {$estimate_error <= 0.01}] [format "layer lengths times unit capacitance give %.1f pF against %.1f pF from estimate_parasitics (limit 1%%)" \
    [expr {$estimate_sum * 1e12}] [expr {$tool_sum * 1e12}]]

# Measure the detailed routes by layer
# The global router's wire-length report is the only reader of routed lengths by layer, and it
# writes a table row per net while it logs every net, so its log goes to a file.
set table $out/routed_lengths.txt
file delete $table
grt::create_wl_report_file $table 1
utl::redirectFileBegin $out/routed_lengths.log
foreach net $nets {
    grt::report_net_wire_length $net 0 1 1 $table
}
utl::redirectFileEnd
set routed [dict create]
set channel [open $table]
gets $channel header
set columns [lrange $header 5 end]
while {[gets $channel line] >= 0} {
    if {![string match "drt:*" $line]} continue
    set row [string range $line 5 end]
    set values [lrange $row end-[expr {[llength $columns] - 1}] end]
    set name [string range $row 0 [expr {[string first " " $row] - 1}]]
    set lengths [dict create vias [lindex $row end-[llength $columns]]]
    foreach column $columns value $values {
        dict set lengths [string map {_wl {}} $column] $value
    }
    dict set routed $name $lengths
}
close $channel
puts "check_wire_cap: routed lengths of [dict size $routed] nets"

# Extract the routed database, or take the sign-off SPEF when it is newer
set spef [expr {[info exists ::env(WIRECAP_SPEF)] ? $::env(WIRECAP_SPEF) : "[file rootname $database].spef"}]
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    set spef $out/extracted.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    puts "check_wire_cap: extracted $spef"
}

# Read each net's total capacitance from the SPEF
# STA is not asked, because it takes a net's internal node that shares its name with an
# instance for a pin of that instance and then drops the net.
set channel [open $spef]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit]} {
    give_up "$spef has no *C_UNIT line"
}
set to_femtofarad [expr {$scale * [dict get {FF 1.0 PF 1e3 NF 1e6 F 1e15} [string toupper $unit]]}]
set spef_names [dict create]
foreach {all index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $text] {
    dict set spef_names *$index $name
}
if {![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit]} {
    give_up "$spef has no *R_UNIT line"
}
set to_ohm [expr {$scale * [dict get {OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]}]
set spef_capacitance [dict create]
set spef_resistance [dict create]
set name ""
set in_res 0
foreach line [split $text "\n"] {
    if {[string match {\*D_NET *} $line]} {
        lassign $line -> name total
        if {[dict exists $spef_names $name]} {
            set name [dict get $spef_names $name]
        }
        set name [string map {\\ {}} $name]
        dict set spef_capacitance $name [expr {$total * $to_femtofarad}]
        dict set spef_resistance $name 0.0
        set in_res 0
    } elseif {[string match {\*RES*} $line]} {
        set in_res 1
    } elseif {[string match {\*END*} $line]} {
        set in_res 0
    } elseif {$in_res && [llength $line] == 4} {
        dict set spef_resistance $name [expr {[dict get $spef_resistance $name] + [lindex $line 3] * $to_ohm}]
    }
}
unset text
puts "check_wire_cap: read [dict size $spef_capacitance] nets from $spef"

# Fit a unit capacitance and resistance per layer to the extracted nets
# Extraction gives each net one capacitance, ground and coupling together, and resistors with no
# layer. The split comes from a least-squares fit of every net's extracted capacitance, and of its
# summed resistance, to its routed length on each layer. The fitted unit value times the layer's
# routed length is the layer's extracted capacitance or resistance. The resistance fit has one
# more term, a resistance per routed via.
proc solve {name size} {
    upvar $name normal
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs($normal($row,$column)) > abs($normal($pivot,$column))} { set pivot $row }
        }
        if {$normal($pivot,$column) == 0.0} {
            for {set j 0} {$j <= $size} {incr j} { set normal($column,$j) 0.0 }
            set normal($column,$column) 1.0
            continue
        }
        for {set j 0} {$j <= $size} {incr j} {
            lassign [list $normal($column,$j) $normal($pivot,$j)] normal($pivot,$j) normal($column,$j)
        }
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [expr {$normal($row,$column) / $normal($column,$column)}]
            for {set j $column} {$j <= $size} {incr j} {
                set normal($row,$j) [expr {$normal($row,$j) - $factor * $normal($column,$j)}]
            }
        }
    }
    return [lmap i [lsearch -all [lrepeat $size x] x] {expr {$normal($i,$size) / $normal($i,$i)}}]
}
set size [llength $fitted]
set resistance_size [expr {$size + 1}]
for {set i 0} {$i <= $resistance_size} {incr i} {
    for {set j 0} {$j <= $resistance_size} {incr j} {
        set normal_c($i,$j) 0.0
        set normal_r($i,$j) 0.0
    }
}
set extracted_sum 0.0
set extracted_resistance 0.0
set via_count 0
set unannotated 0
set routed_length [dict create]
foreach name $fitted {
    dict set routed_length $name 0.0
}
set unmatched 0
foreach net $nets {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $routed $name]} {
        incr unmatched
        continue
    }
    set lengths [lmap layer $fitted {dict get [dict get $routed $name] $layer}]
    foreach layer $fitted length $lengths {
        dict set routed_length $layer [expr {[dict get $routed_length $layer] + $length}]
    }
    set plain_name [string map {\\ {}} $name]
    if {![dict exists $spef_capacitance $plain_name]} {
        incr unannotated
        continue
    }
    set capacitance [dict get $spef_capacitance $plain_name]
    set resistance [dict get $spef_resistance $plain_name]
    set vias [dict get [dict get $routed $name] vias]
    set extracted_sum [expr {$extracted_sum + $capacitance}]
    set extracted_resistance [expr {$extracted_resistance + $resistance}]
    incr via_count $vias
    set terms [concat $lengths $vias]
    for {set i 0} {$i < $resistance_size} {incr i} {
        set term [lindex $terms $i]
        if {$term == 0.0} continue
        for {set j 0} {$j < $resistance_size} {incr j} {
            set product [expr {$term * [lindex $terms $j]}]
            set normal_r($i,$j) [expr {$normal_r($i,$j) + $product}]
            if {$i < $size && $j < $size} {
                set normal_c($i,$j) [expr {$normal_c($i,$j) + $product}]
            }
        }
        set normal_r($i,$resistance_size) [expr {$normal_r($i,$resistance_size) + $term * $resistance}]
        if {$i < $size} {
            set normal_c($i,$size) [expr {$normal_c($i,$size) + $term * $capacitance}]
        }
    }
}
verdict [expr {$unmatched == 0}] "$unmatched routed nets without routed lengths (limit 0)"
verdict [expr {$unannotated == 0}] "$unannotated routed nets missing from the SPEF (limit 0)"

# Solve the normal equations
set capacitance_fit [solve normal_c $size]
set resistance_fit [solve normal_r $resistance_size]
set via_resistance [lindex $resistance_fit end]
set extraction_unit [dict create]
set extraction_resistance [dict create]
set fitted_sum 0.0
set fitted_resistance [expr {$via_resistance * $via_count}]
foreach layer $fitted unit_c $capacitance_fit unit_r [lrange $resistance_fit 0 end-1] {
    dict set extraction_unit $layer [expr {$unit_c * 1e-15}]
    dict set extraction_resistance $layer $unit_r
    set fitted_sum [expr {$fitted_sum + $unit_c * 1e-15 * [dict get $routed_length $layer]}]
    set fitted_resistance [expr {$fitted_resistance + $unit_r * [dict get $routed_length $layer]}]
}
set fit_error [expr {abs($fitted_sum * 1e15 - $extracted_sum) / max($extracted_sum, 1e-30)}]
verdict [expr {$fit_error <= 0.02}] [format "fitted layers give %.1f pF against %.1f pF extracted (limit 2%%)" \
    [expr {$fitted_sum * 1e12}] [expr {$extracted_sum * 1e-3}]]
set fit_error [expr {abs($fitted_resistance - $extracted_resistance) / max($extracted_resistance, 1e-30)}]
verdict [expr {$fit_error <= 0.02}] [format "fitted layers and vias give %.1f kohm against %.1f kohm extracted (limit 2%%), %.2f ohm a via" \
    [expr {$fitted_resistance * 1e-3}] [expr {$extracted_resistance * 1e-3}] $via_resistance]

# Judge each layer
# The estimate's unit capacitance at the slow corner carries the corner's wire scale, and the
# extraction here is nominal, so the scale comes off before the comparison.
foreach layer $judged {
    dict set estimate_unit $layer [expr {[dict get $estimate_unit $layer] / [dict get $wire_scale slow]}]
}
puts [format "  %-10s %12s %12s %11s %11s %10s %10s %8s" layer "global um" "routed um" "est fF/um" "ext fF/um" "est pF" "ext pF" error]
foreach layer $judged {
    set global [dict get $global_length $layer]
    set wire [dict get $routed_length $layer]
    set estimate_unit_ff [expr {[dict get $estimate_unit $layer] * 1e15}]
    set extraction_unit_ff [expr {[dict get $extraction_unit $layer] * 1e15}]
    set estimate [expr {$global * $estimate_unit_ff * 1e-3}]
    set extracted [expr {$wire * $extraction_unit_ff * 1e-3}]
    set error [expr {$extracted > 0.0 ? ($estimate - $extracted) / $extracted : ($estimate > 0.0 ? 1.0 : 0.0)}]
    puts [format "  %-10s %12.0f %12.0f %11.4f %11.4f %10.2f %10.2f %+7.1f%%" $layer $global $wire \
        $estimate_unit_ff $extraction_unit_ff $estimate $extracted [expr {100 * $error}]]
    set positive [expr {$wire == 0.0 || $extraction_unit_ff > 0.0}]
    verdict [expr {$positive && abs($error) <= $limit}] [format "%s estimate %.2f pF, extracted %.2f pF, error %+.1f%% (limit %g%%)" \
        $layer $estimate $extracted [expr {100 * $error}] [expr {100 * $limit}]]
}

# Report each layer's resistance and write the fitted values
# Resistance is reported, not judged. The layer file is what flow/fit_layer_rc.py reads.
set layer_file [open $out/layer_fit.csv w]
puts $layer_file "layer,global_um,routed_um,extracted_ff_per_um,extracted_ohm_per_um"
puts [format "  %-10s %11s %11s %12s %12s %8s" layer "est ohm/um" "ext ohm/um" "est kohm" "ext kohm" error]
foreach layer $judged {
    set global [dict get $global_length $layer]
    set wire [dict get $routed_length $layer]
    set estimate_ohm [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
    set extraction_ohm [dict get $extraction_resistance $layer]
    set estimate [expr {$global * $estimate_ohm * 1e-3}]
    set extracted [expr {$wire * $extraction_ohm * 1e-3}]
    set error [expr {$extracted > 0.0 ? ($estimate - $extracted) / $extracted : 0.0}]
    puts [format "  %-10s %11.5f %11.5f %12.1f %12.1f %+7.1f%%" $layer $estimate_ohm $extraction_ohm $estimate $extracted [expr {100 * $error}]]
    puts $layer_file [format "%s,%.0f,%.0f,%.6f,%.6f" $layer $global $wire [expr {[dict get $extraction_unit $layer] * 1e15}] $extraction_ohm]
}
puts $layer_file [format "via,0,%d,0,%.6f" $via_count $via_resistance]
close $layer_file
puts "check_wire_cap: wrote $out/layer_fit.csv"

if {$misses} {
    puts "check_wire_cap: FAIL, $misses of $items items miss"
    exit 1
}
puts "check_wire_cap: PASS"
