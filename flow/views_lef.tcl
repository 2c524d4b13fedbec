# Abstract LEF of the block

source $::env(TECH_DIR)/setup.tcl
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set target $views/ulsync.lef

# ABSTRACT_LEF names a file to check in place of the one this script writes,
# e.g. a copy with a pin moved inside or an obstruction on TopMetal2, which the check must fail.
set checked [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$target.new"}]

set misses 0
proc verdict {ok message} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}
proc give_up {message} {
    puts "FAIL: $message"
    puts "views_lef: FAIL"
    exit 1
}

# Write the abstract
# Each layer that the block uses is obstructed over the whole die, which leaves TopMetal2 to the
# chip's power grid.
read_db $final/ulsync.odb
set block [ord::get_db_block]
if {![info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $checked
}
if {![file readable $checked]} {
    give_up "cannot read $checked"
}
puts "views_lef: checking $checked against $final/ulsync.odb"

# Read the abstract
set units [$block getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}
set pins [dict create]
set obstructions {}
set macro ""
set size {}
set class ""
set section ""
set layer ""
set channel [open $checked]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    switch -regexp -matchvar match -- $line {
        {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .* ;$} - {^UNITS$} - {^\s+DATABASE MICRONS \d+ ;$} - {^END UNITS$} {}
        {^MACRO (\S+)$} { set macro [lindex $match 1] }
        {^\s+FOREIGN \S+ 0 0 ;$} {}
        {^\s+CLASS (\S+) ;$} { set class [lindex $match 1] }
        {^\s+SIZE (\S+) BY (\S+) ;$} { set size [list [dbu [lindex $match 1]] [dbu [lindex $match 2]]] }
        {^\s+PIN (\S+)$} {
            set section pin
            set pin [lindex $match 1]
            dict set pins $pin {direction "" use "" shapes {}}
        }
        {^\s+DIRECTION (\S+) ;$} { dict set pins $pin direction [lindex $match 1] }
        {^\s+USE (\S+) ;$} { dict set pins $pin use [lindex $match 1] }
        {^\s+PORT$} {}
        {^\s+OBS$} { set section obstruction }
        {^\s+LAYER (\S+) ;$} { set layer [lindex $match 1] }
        {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} {
            set rectangle [list $layer {*}[lmap value [lrange $match 1 4] { dbu $value }]]
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes $rectangle }
            } elseif {$section eq "obstruction"} {
                lappend obstructions $rectangle
            } else {
                give_up "line $number of [file tail $checked]: a shape outside a pin or an obstruction"
            }
        }
        {^\s+END$} { set layer "" }
        {^\s+END (\S+)$} { set section "" }
        {^END (\S+)$} {}
        default { give_up "line $number of [file tail $checked] is not understood: $line" }
    }
}
close $channel

# Outline
set die [$block getDieArea]
verdict [expr {$macro eq "ulsync" && $class eq "BLOCK"}] "macro $macro of class $class (ulsync, BLOCK)"
verdict [expr {$size eq [list [$die dx] [$die dy]]}] \
    [format "size %s by %s um, the die %.2f by %.2f um" {*}[lmap value $size { expr {$value / double($units)} }] \
    [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]

# Every port is a pin, and every pin a port
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing [lmap port $ports { if {[dict exists $pins $port]} continue; set port }]
set extra [lmap pin [dict keys $pins] { if {$pin in $ports} continue; set pin }]
verdict [expr {[llength $missing] == 0}] "[llength $ports] ports, [llength $missing] without a pin [lrange $missing 0 4]"
verdict [expr {[llength $extra] == 0}] "[llength $extra] pins that are no port [lrange $extra 0 4]"

# Signal pins: the database's shapes, on the die's edge, on the floorplan's side
set die_width [$die dx]
set die_height [$die dy]
proc side {x0 y0 x1 y1} {
    global die_width die_height
    if {$x0 <= 0} { return west }
    if {$x1 >= $die_width} { return east }
    if {$y0 <= 0} { return south }
    if {$y1 >= $die_height} { return north }
    return inside
}
set signal_pins 0
set misplaced 0
set unlike 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pins $name]} continue
    incr signal_pins
    set drawn {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [dict get $pins $name shapes]
    set direction [dict get $pins $name direction]
    if {[lsort $drawn] ne [lsort $shapes] || $direction ne [$bterm getIoType] || [dict get $pins $name use] ne "SIGNAL"} {
        puts "  $name: $direction [dict get $pins $name use] $shapes, the database has [$bterm getIoType] $drawn"
        incr unlike
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set edge [side $x0 $y0 $x1 $y1]
        switch -glob $name {
            tone_* { set ok [expr {$edge eq "west"}] }
            res_* { set ok [expr {$edge eq "east"}] }
            fab_* - clk_fab - rst_fab_n { set ok [expr {$edge eq "north"}] }
            clk_core - rst_core_n { set ok [expr {$edge eq "west" && $y1 < 0.1 * $die_height}] }
            scan_* { set ok [expr {$edge eq "south" && $x1 < 0.5 * $die_width}] }
            default { set ok 0 }
        }
        if {!$ok} {
            set where [expr {$edge eq "inside" ? "inside the die" : "on the $edge edge"}]
            puts "  $name is drawn $where at ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}]) on $layer"
            incr misplaced
        }
    }
    if {[llength $shapes] == 0} {
        puts "  $name has no shape"
        incr misplaced
    }
}
verdict [expr {$signal_pins > 0 && $unlike == 0}] "$signal_pins signal pins as the database draws them ($unlike differ)"
verdict [expr {$misplaced == 0}] "$signal_pins signal pins on their edges ($misplaced misplaced)"

# Supply pins on TopMetal1
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        verdict 0 "no $name pin"
        continue
    }
    set shapes [dict get $pins $name shapes]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    verdict [expr {[dict get $pins $name use] eq $use && $layers eq "TopMetal1"}] \
        "$name: use [dict get $pins $name use], [llength $shapes] shapes on $layers ($use, TopMetal1)"
}

# Obstructions over the whole die on Metal1 to TopMetal1, none on TopMetal2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach shape $obstructions {
        lassign $shape on x0 y0 x1 y1
        if {$on eq $layer && $x0 <= 0 && $y0 <= 0 && $x1 >= $die_width && $y1 >= $die_height} { set covered 1 }
    }
    verdict $covered "$layer obstructed over the whole die"
}
set top_shapes 0
foreach shape [concat $obstructions {*}[lmap pin [dict keys $pins] { dict get $pins $pin shapes }]] {
    if {[lindex $shape 0] in {TopVia2 TopMetal2}} { incr top_shapes }
}
verdict [expr {$top_shapes == 0}] "$top_shapes shapes on TopVia2 or TopMetal2"

if {$misses} {
    puts "views_lef: FAIL"
    exit 1
}
if {![info exists ::env(ABSTRACT_LEF)]} {
    file rename -force $checked $target
    puts "views_lef: wrote $target"
}
puts "views_lef: PASS"
