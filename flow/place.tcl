# ULSYNC placement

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
puts "place: global placement done after [elapsed] s"

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Tie constants near their loads, eight pins a tie cell at most
# repair_tie_fanout gives every pin its own tie cell, so the loads are grouped along the chains'
# Hilbert order instead.
proc split_ties {master_name} {
    global block side half
    set master [[ord::get_db] findMaster $master_name]
    set made 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} continue
        set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set square [expr {$x >= $half}]
            set grid_x [expr {min($side - 1, int(($x - $square * $half) * $side / $half))}]
            set grid_y [expr {min($side - 1, int($y * $side / $half))}]
            lappend loads [list [expr {$square * $side * $side + [hilbert_index $side $grid_x $grid_y]}] $iterm $x $y]
        }
        set loads [lsort -integer -index 0 $loads]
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
    puts "place: $made $master_name cells added, eight loads each at most"
}
split_ties [lindex $tie_high 0]
split_ties [lindex $tie_low 0]
global_connect
write_db $build/place/global.odb
puts "place: wrote $build/place/global.odb"

# Check the constraints on the stitched netlist
check_constraints

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement legal after [elapsed] s"

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/place/timing_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place/ulsync.odb
write_def $build/place/ulsync.def
puts "place: wrote $build/place/ulsync.odb and ulsync.def"
