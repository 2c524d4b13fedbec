# ULSYNC global placement and scan stitching

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn/ulsync.odb
read_constraints $::env(FLOW_DIR)/flow.sdc
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]

# Route signals on Metal2 to TopMetal1 only
set_routing_layers -signal Metal2-TopMetal1

# Place the cells, then the pins by the cells, then the cells again
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density $density -timing_driven
puts "gpl: global placement done after [elapsed] s"

# Pull stray pin and capture registers into their bank's channel
# The global placer does not keep inclusive regions, so a member that it left outside is moved to
# the nearest point inside. No group is made for the region: with one, global placement diverges
# (GPL-0305) and detailed placement pushes every other cell out of the channel.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set moved 0
    foreach inst [$region getRegionInsts] {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
    }
    puts "gpl: $moved cells moved into [$region getName]"
}

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Tie constants near their loads, eight pins a tie cell at most
# repair_tie_fanout gives every pin its own tie cell, so the pins, constant ports among them, are
# grouped along the chains' Hilbert order instead.
proc split_ties {master_name} {
    global block side half
    set master [[ord::get_db] findMaster $master_name]
    set made 0
    set pin_ties 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} continue
        set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        set loads {}
        foreach pin [concat [$net getITerms] [$net getBTerms]] {
            if {[string match *dbITerm* $pin] && ![$pin isInputSignal]} continue
            set box [$pin getBBox]

            # Give a macro pin its own tie cell right outside the macro's edge
            # A tie shared along the chains' order ran a long Metal3 wire to an SRAM's mask pins,
            # which broke the antenna rule by a ratio of 788 (run f3).
            if {[string match *dbITerm* $pin] && [[[$pin getInst] getMaster] isBlock]} {
                set macro [[$pin getInst] getBBox]
                set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
                    set pin_y [expr {[$macro yMin] - [$master getHeight]}]
                } else {
                    set pin_y [$macro yMax]
                }
                set cell [odb::dbInst_create $block $master "[$tie getName]_pin_$pin_ties"]
                set pin_net [odb::dbNet_create $block "[$net getName]_pin_$pin_ties"]
                [$cell findITerm [[$output getMTerm] getName]] connect $pin_net
                $pin disconnect
                $pin connect $pin_net
                $cell setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
                $cell setPlacementStatus PLACED
                incr made
                incr pin_ties
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set square [expr {$x >= $half}]
            set grid_x [expr {max(0, min($side - 1, int(($x - $square * $half) * $side / $half)))}]
            set grid_y [expr {max(0, min($side - 1, int($y * $side / $half)))}]
            lappend loads [list [expr {$square * $side * $side + [hilbert_index $side $grid_x $grid_y]}] $pin $x $y]
        }
        set loads [lsort -integer -index 0 $loads]
        if {[llength $loads] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr made -1
            continue
        }
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            if {$first == 0} {
                set cell $tie
            } else {
                set cell [odb::dbInst_create $block $master "[$tie getName]_$first"]
                set group_net [odb::dbNet_create $block "[$net getName]_$first"]
                [$cell findITerm [[$output getMTerm] getName]] connect $group_net
                foreach load $group {
                    [lindex $load 1] disconnect
                    [lindex $load 1] connect $group_net
                }
                incr made
            }
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 2]
                incr sum_y [lindex $load 3]
            }
            $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $cell setPlacementStatus PLACED
        }
    }
    puts "gpl: $made $master_name cells added, eight loads each at most and one for each macro pin"
}
split_ties [lindex $tie_high 0]
split_ties [lindex $tie_low 0]

# Join the supplies of the tie cells and lockup latches
global_connect
check_supply_pins

# Check the constraints on the stitched netlist
check_constraints

write_db $build/gpl/ulsync.odb
puts "gpl: wrote $build/gpl/ulsync.odb"
