# ULSYNC clock tree

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
set build $::env(BUILD_DIR)

read_db $build/place/ulsync.odb
read_constraints $::env(FLOW_DIR)/flow.sdc
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
puts "cts: read [llength [$block getInsts]] instances after [elapsed] s"

# Keep clock inverters beside their registers
repair_clock_inverters

# Divide the core into the boxes of an H-tree
# Each level halves its boxes across their longer side, so the five levels end in 32 regions of
# about 340 um square, and the children of box i are boxes 2i and 2i+1 of the next level.
set levels 5
set core [$block getCoreArea]
set boxes(0) [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
for {set level 1} {$level <= $levels} {incr level} {
    set boxes($level) {}
    foreach box $boxes([expr {$level - 1}]) {
        lassign $box x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
            set middle [expr {($x1 + $x2) / 2}]
            lappend boxes($level) [list $x1 $y1 $middle $y2] [list $middle $y1 $x2 $y2]
        } else {
            set middle [expr {($y1 + $y2) / 2}]
            lappend boxes($level) [list $x1 $y1 $x2 $middle] [list $x1 $middle $x2 $y2]
        }
    }
}
proc region_of {inst {within {}}} {
    global boxes levels
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Pull a sink outside the given box to the nearest point inside it
    # The point stays one unit inside the edge. On the edge itself, the first leaf that holds it
    # can lie outside the box, and its registers then hung on a trunk buffer that nothing drove
    # (246 lane registers in runs c9 and c10, found by the equivalence check).
    if {$within ne ""} {
        lassign $within x1 y1 x2 y2
        set x [expr {min(max($x, $x1 + 1), $x2 - 1)}]
        set y [expr {min(max($y, $y1 + 1), $y2 - 1)}]
    }
    set region 0
    foreach leaf $boxes($levels) {
        lassign $leaf x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} break
        incr region
    }
    return $region
}

# Find the macro groups, merging macros less than a channel apart
set group_gap [expr {130 * [$block getDbUnitsPerMicron]}]
set macro_groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
for {set merged 1} {$merged} {} {
    set merged 0
    for {set first 0} {$first < [llength $macro_groups] && !$merged} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $macro_groups]} {incr second} {
            lassign [lindex $macro_groups $first] a1 b1 a2 b2
            lassign [lindex $macro_groups $second] c1 d1 c2 d2
            if {$c1 - $a2 < $group_gap && $a1 - $c2 < $group_gap && $d1 - $b2 < $group_gap && $b1 - $d2 < $group_gap} {
                set union [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
                set macro_groups [lreplace [lreplace $macro_groups $second $second] $first $first $union]
                set merged 1
                break
            }
        }
    }
}
puts "cts: [llength $macro_groups] macro groups"

# Split a small clock gate whose registers lie on two sides of a macro group
# The 74 registers of coarse.previous_gate sit south and north of the LTF buffer array, and its one
# tree crossed the array. On the first global routes its tap switched 1.56 ns above its registers
# and 0.29 ns after the next latest tap, which set the balancing target for every tap (trial K16).
# Such a gate gets a twin on the same clock, enable and test enable, and each takes the registers
# on its side; those within the group's span go to the nearer side.
set clock_net [$block findNet clk_core]
set split_gates 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $clock_gate} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set registers [lmap load [$gclk getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $registers] >= 256} continue
    foreach group $macro_groups {
        lassign $group x1 y1 x2 y2
        set sides {low {} high {}}
        set across 1
        foreach load $registers {
            lassign [$load getAvgXY] found x y
            if {$x < $x1 || $x > $x2} {
                set across 0
                break
            }
            dict lappend sides [expr {$y < ($y1 + $y2) / 2 ? "low" : "high"}] $load
        }
        if {!$across || [llength [dict get $sides low]] < 8 || [llength [dict get $sides high]] < 8} continue
        set twin [odb::dbInst_create $block [$inst getMaster] clock_gate_split_$split_gates]
        foreach pin {CLK GATE SCE} {
            [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set twin_net [odb::dbNet_create $block clock_gate_split_${split_gates}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm GCLK] connect $twin_net
        foreach load [dict get $sides low] {
            $load disconnect
            $load connect $twin_net
        }
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        puts "cts: [$inst getName] split at [$twin getName], [llength [dict get $sides low]] registers south and [llength [dict get $sides high]] north"
        incr split_gates
        break
    }
}

# Find the core clock's sinks and clock gates
# A clock gate hangs on a feeder buffer beside the trunk buffer two levels above the smallest box
# that holds all its registers, so the feeder and the gate stand in for trunk buffers they bypass.
# A gate with many registers restarts the H-tree below it; a smaller one drives a tap for the tree
# builder through a buffer beside it. Each such tree is balanced with the taps afterwards.
set own_trunk 256
set own_share 0.8
set sinks {}
set gates {}
set required {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $clock_gate} {
        lappend sinks $iterm
        continue
    }
    set registers {}
    set regions {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend registers $load
            lappend regions [region_of [$load getInst]]
        }
    }
    set regions [lsort -unique -integer $regions]
    for {set level $levels} {$level > 0} {incr level -1} {
        set shift [expr {$levels - $level}]
        if {[lindex $regions 0] >> $shift == [lindex $regions end] >> $shift} break
    }
    set index [expr {[lindex $regions 0] >> ($levels - $level)}]

    # Start a large gate's own trunk in the smallest box that holds most of its registers
    # The lane gates' registers reach a few cells across the die's middle, which put lane 1's trunk
    # a level higher, one buffer and 0.2 ns later than lane 0's (run c8). The registers outside the
    # box join its nearest tap.
    if {[llength $registers] >= $own_trunk} {
        set all_regions [lmap load $registers {region_of [$load getInst]}]
        for {set deeper $levels} {$deeper > $level} {incr deeper -1} {
            set counts {}
            foreach region $all_regions {
                dict incr counts [expr {$region >> ($levels - $deeper)}]
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            if {[dict get $counts $best] >= $own_share * [llength $registers]} {
                set level $deeper
                set index $best
                break
            }
        }
    }
    lappend gates [list $inst $level $index $registers]
    if {$level >= 3} {
        lappend required [list [expr {$level - 3}] [expr {$index >> 3}]]
    }
}

# Place a buffer at the centre of every box of an H-tree that leads to a sink
# A buffer that lands on a macro is moved off it by the legalizer, a few tens of microns at most.
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
proc place_buffer {name x y} {
    global block trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2)}] [expr {round($y - [$trunk_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    # Name the net apart from the buffer: Yosys refuses a netlist with a net and a cell of one name,
    # and the SPEF reader leaves such a net without parasitics.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# Set each box's buffer at its centre, and move vertical branches off the macros
# Macros block Metal4, the trunk's vertical layer, so a branch drawn across an SRAM was detoured
# by the global router around the whole column of SRAMs (clock_trunk_2_2_net: 2,356 um routed
# for 819 um, run f3). Where a branch from a buffer down to its two children crosses a macro, the
# buffer and both children move sideways, within the parent's box, to the nearest line that
# clears every macro by the margin. The taps are balanced afterwards anyway.
set macro_margin [expr {10 * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
}
proc vertical_clear {x y1 y2} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y2 > $bottom && $y1 < $top} {
            return 0
        }
    }
    return 1
}
for {set level 0} {$level <= $levels} {incr level} {
    set index 0
    foreach box $boxes($level) {
        lassign $box x1 y1 x2 y2
        set position($level,$index) [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        incr index
    }
}
proc nearer {x a b} {
    return [expr {abs($a - $x) < abs($b - $x) ? -1 : (abs($a - $x) > abs($b - $x) ? 1 : 0)}]
}
set moved_branches 0
for {set level 0} {$level < $levels} {incr level} {
    set child_level [expr {$level + 1}]
    for {set index 0} {$index < [llength $boxes($level)]} {incr index} {
        lassign $position($child_level,[expr {2 * $index}]) x_low y_low
        lassign $position($child_level,[expr {2 * $index + 1}]) x_high y_high
        if {$x_low != $x_high} continue
        set x [lindex $position($level,$index) 0]
        set y1 [expr {min($y_low, $y_high)}]
        set y2 [expr {max($y_low, $y_high)}]
        if {[vertical_clear $x $y1 $y2]} continue
        set parent_box [lindex $boxes([expr {max(0, $level - 1)}]) [expr {$level > 0 ? $index / 2 : 0}]]
        lassign $parent_box left_limit - right_limit
        set best ""
        foreach box $macro_boxes {
            foreach candidate [list [expr {[lindex $box 0] - 1}] [expr {[lindex $box 2] + 1}]] {
                if {$candidate <= $left_limit || $candidate >= $right_limit} continue
                if {![vertical_clear $candidate $y1 $y2]} continue
                if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
                    set best $candidate
                }
            }
        }
        if {$best eq ""} {
            puts "cts: branch below box $level $index crosses a macro with no clear line beside it"
            continue
        }
        # Keep the other clear lines, with the middle of each gap, for the trunks of large gates
        set lines {}
        foreach box $macro_boxes {
            foreach candidate [list [expr {[lindex $box 0] - 1}] [expr {[lindex $box 2] + 1}]] {
                if {$candidate > $left_limit && $candidate < $right_limit && [vertical_clear $candidate $y1 $y2]} {
                    lappend lines $candidate
                }
            }
        }
        set lines [lsort -unique -real $lines]
        foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
            set middle [expr {($low + $high) / 2.0}]
            if {[vertical_clear $middle $y1 $y2]} {
                lappend lines $middle
            }
        }
        set lines [lsort -command [list nearer $x] $lines]
        foreach moved [list $level,$index $child_level,[expr {2 * $index}] $child_level,[expr {2 * $index + 1}]] {
            lset position($moved) 0 $best
            set branch_lines($moved) $lines
        }
        puts [format "cts: branch below box %d %d moved from x %.1f to %.1f um" $level $index \
            [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$best / [$block getDbUnitsPerMicron]}]]
        incr moved_branches
    }
}
puts "cts: $moved_branches branches moved off the macros"
proc centre {level index} {
    return $::position($level,$index)
}

# Give each large gate's trunk its own line where a branch was moved off the macros
# The main trunk and both lane trunks took the same line in the 60 um gap between the SRAM
# columns, which is also the signals' only Metal2 to Metal4 passage across the array, and lane 1's
# branch there was detoured over Metal5, 0.4 ns late (trial K19). Each trunk of a large gate takes
# the clear line that the fewest trunks use so far, the main trunk counting on the nearest.
proc trunk_centre {prefix level index} {
    global branch_lines line_users
    set xy [centre $level $index]
    if {$prefix eq "clock" || ![info exists branch_lines($level,$index)]} {
        return $xy
    }
    set choice ""
    foreach line $branch_lines($level,$index) {
        set users [expr {[info exists line_users($level,$index,$line)] ? $line_users($level,$index,$line) : 0}]
        if {$line == [lindex $xy 0]} {
            incr users
        }
        if {$choice eq "" || $users < [lindex $choice 1]} {
            set choice [list $line $users]
        }
    }
    incr line_users($level,$index,[lindex $choice 0])
    return [list [lindex $choice 0] [lindex $xy 1]]
}
proc build_trunk {prefix top_level top_index sinks {required {}}} {
    global levels node tap_nets trunk_nets taps
    global boxes
    set within [lindex $boxes($top_level) $top_index]
    set live {}
    set by_region {}
    set macros {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set region [region_of $inst $within]
        set bottom $levels
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros $region $iterm
            set bottom [expr {$levels - 1}]
        } else {
            dict lappend by_region $region $iterm
        }
        for {set level $top_level} {$level <= $bottom} {incr level} {
            dict set live $level [expr {$region >> ($levels - $level)}] 1
        }
    }
    foreach box $required {
        lassign $box bottom index
        for {set level $top_level} {$level <= $bottom} {incr level} {
            dict set live $level [expr {$index >> ($bottom - $level)}] 1
        }
    }
    if {[dict keys [dict get $live $top_level]] ne [list $top_index]} {
        stage_error "$prefix: sinks outside its top box [dict keys [dict get $live $top_level]], not $top_index"
    }
    for {set level $top_level} {$level <= $levels && [dict exists $live $level]} {incr level} {
        foreach index [lsort -integer [dict keys [dict get $live $level]]] {
            set name [expr {$level == $levels ? "${prefix}_tap_$index" : "${prefix}_trunk_${level}_$index"}]
            set node($prefix,$level,$index) [place_buffer $name {*}[trunk_centre $prefix $level $index]]
            if {$level > $top_level} {
                set parent $node($prefix,[expr {$level - 1}],[expr {$index / 2}])
                [$node($prefix,$level,$index) findITerm A] connect [[$parent findITerm X] getNet]
            }
            if {$level < $levels} {
                lappend trunk_nets ${name}_net
            }
        }
    }
    dict for {region iterms} $by_region {
        set tap $node($prefix,$levels,$region)
        set tap_net [[$tap findITerm X] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        lappend taps $tap
    }

    # Give each macro a tap of its own beside the region's tap, so that it can be balanced apart
    dict for {region iterms} $macros {
        set tap [place_buffer ${prefix}_macro_tap_$region {*}[centre $levels $region]]
        [$tap findITerm A] connect [[$node($prefix,[expr {$levels - 1}],[expr {$region / 2}]) findITerm X] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [[$tap findITerm X] getNet]
        }
        lappend taps $tap
    }
    return $node($prefix,$top_level,$top_index)
}

# Build the trunk to the registers and macros
set trunk_nets {}
set tap_nets {}
set taps {}
set top [build_trunk clock 0 0 $sinks $required]
puts "cts: trunk placed with [llength $tap_nets] taps for [llength $sinks] sinks"

# Lead the clock from the port to the centre of the H-tree
# The trunk runs east along the south edge at the port's height and climbs to the centre, with a
# buffer at least every millimetre of the way and three at least, which the top feeders hang on.
set longest_span [expr {1000.0 * [$block getDbUnitsPerMicron]}]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set start_x [expr {[$core xMin] + [$trunk_master getWidth]}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
lassign [centre 0 0] centre_x centre_y
set east [expr {$centre_x - $start_x}]
set north [expr {$centre_y - $start_y}]
set spans [expr {max(3, int(ceil(($east + $north) / $longest_span)))}]
set lead [list [place_buffer clock_trunk_root $start_x $start_y]]
[[lindex $lead 0] findITerm A] connect $clock_net
lappend trunk_nets clk_core
for {set span 1} {$span < $spans} {incr span} {
    set along [expr {($east + $north) * $span / $spans}]
    if {$along <= $east} {
        set buffer [place_buffer clock_trunk_lead_$span [expr {$start_x + $along}] $start_y]
    } else {
        set buffer [place_buffer clock_trunk_lead_$span $centre_x [expr {$start_y + $along - $east}]]
    }
    [$buffer findITerm A] connect [[[lindex $lead end] findITerm X] getNet]
    lappend trunk_nets [[[[lindex $lead end] findITerm X] getNet] getName]
    lappend lead $buffer
}
[$top findITerm A] connect [[[lindex $lead end] findITerm X] getNet]
lappend trunk_nets [[[[lindex $lead end] findITerm X] getNet] getName]
puts "cts: trunk led from the port in $spans spans"

# Count the clock gates of each box
# Large gates get feeders of their own, so that no head buffer stands before them.
set box_gates {}
foreach gate $gates {
    lassign $gate gate_inst gate_level gate_index gate_registers
    dict incr box_gates $gate_level,$gate_index[expr {[llength $gate_registers] >= $own_trunk ? ",own" : ""}]
}

# Place a feeder for the clock gates of each box
# Above the H-tree the lead buffers count as levels -1, -2 and so on. Liberty's fanout limit of
# eight binds here too, so a box with more gates gets a head buffer that drives one feeder for
# every eight gates.
proc feeder {level index {group ""}} {
    global node lead feeders feeder_loads heads trunk_nets box_gates
    set box $level,$index[expr {$group ne "" ? ",$group" : ""}]
    if {[info exists feeders($box)]} {
        set inst [lindex $feeders($box) end]
        if {$feeder_loads([$inst getName]) < 8} {
            incr feeder_loads([$inst getName])
            return $inst
        }
    }
    set above [expr {$level - 2}]
    if {$above >= 0} {
        set position [centre $above [expr {$index >> 2}]]
    } else {
        set position [[lindex $lead end+[expr {$above + 1}]] getLocation]
    }
    if {$above >= 1} {
        set feed [[$node(clock,[expr {$above - 1}],[expr {$index >> 3}]) findITerm X] getNet]
    } elseif {$above == 0} {
        set feed [[$node(clock,0,0) findITerm A] getNet]
    } else {
        set feed [[[lindex $lead end+[expr {$above + 1}]] findITerm A] getNet]
    }
    set name clock_feed_${level}_$index[expr {$group ne "" ? "_$group" : ""}]
    if {[dict get $box_gates $box] > 8} {
        if {![info exists heads($box)]} {
            set heads($box) [place_buffer $name {*}$position]
            [$heads($box) findITerm A] connect $feed
            lappend trunk_nets [[[$heads($box) findITerm X] getNet] getName]
        }
        set feed [[$heads($box) findITerm X] getNet]
        set name ${name}_[expr {[info exists feeders($box)] ? [llength $feeders($box)] : 0}]
    }
    set inst [place_buffer $name {*}$position]
    [$inst findITerm A] connect $feed
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
    lappend feeders($box) $inst
    set feeder_loads($name) 1
    return $inst
}

# Move a point inside a macro group to the group's nearest side
# Box centres fall inside the LTF buffer array, where the legalizer put the gates into the pin
# channels between the SRAMs. On the global routes, a gate there switched 1.4 ns later than on
# the tree's estimate (run g9). A gate with a trunk of its own stays beside the trunk's first
# buffer, since 400 um of wire between them made the lanes 0.5 ns later (trial K14).
proc clear_of_macros {x y} {
    global macro_groups macro_margin core
    foreach group $macro_groups {
        lassign $group x1 y1 x2 y2
        if {$x <= $x1 - $macro_margin || $x >= $x2 + $macro_margin || $y <= $y1 - $macro_margin || $y >= $y2 + $macro_margin} continue
        set best ""
        foreach candidate [list [list [expr {$x1 - $macro_margin}] $y] [list [expr {$x2 + $macro_margin}] $y] \
                [list $x [expr {$y1 - $macro_margin}]] [list $x [expr {$y2 + $macro_margin}]]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# Hang each clock gate on its feeder
# Only the largest gated groups, the fit lanes and the bound allocation banks, get an H-tree of
# their own. The tree builder's own tree over a lane came out about 1 ns later than the region
# trees, while H-trees below every gate crowded TopMetal1 along the shared box centres.
set gate_number 0
foreach gate $gates {
    lassign $gate inst level index registers
    lassign [centre $level $index] x y
    if {[llength $registers] < $own_trunk} {
        lassign [clear_of_macros $x $y] x y
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    [$inst findITerm CLK] disconnect
    set group [expr {[llength $registers] >= $own_trunk ? "own" : ""}]
    [$inst findITerm CLK] connect [[[feeder $level $index $group] findITerm X] getNet]
    set taps_before [llength $tap_nets]
    if {[llength $registers] >= $own_trunk} {
        set gate_top [build_trunk clock_gate_$gate_number $level $index $registers]
        [$gate_top findITerm A] connect [[$inst findITerm GCLK] getNet]
    } else {
        # The tree builder moves a tap to the middle of its registers, so the buffer before it,
        # not the weak gate, drives the wire there.
        set driver [place_buffer clock_gate_${gate_number}_driver $x $y]
        [$driver findITerm A] connect [[$inst findITerm GCLK] getNet]
        set tap [place_buffer clock_gate_${gate_number}_tap $x $y]
        [$tap findITerm A] connect [[$driver findITerm X] getNet]
        set tap_net [[$tap findITerm X] getNet]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        lappend taps $tap
    }
    puts [format "cts: clock_gate_%-3d level %d box %-2d %4d registers %2d taps %s" $gate_number $level $index \
        [llength $registers] [expr {[llength $tap_nets] - $taps_before}] [$inst getName]]
    incr gate_number
}
puts "cts: [array size feeder_loads] feeders for [llength $gates] clock gates"

# Route the trunk and the feeders at double width and spacing
# The H-trees below the lane gates run along the trunk's own lines, and at double width they crowded
# TopMetal1 in the gaps between the macros, so they keep the default rule.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
    if {![string match clock_gate_* $name]} {
        assign_ndr -ndr clock_trunk -net $name
    }
}

# Build the trees below the taps and on the fabric clock
# Liberty's fanout limit of eight binds clock nets too, so a leaf cluster holds eight sinks at most.
# Only the listed nets get a tree, which keeps the trunk as placed. Dummy loads are left out, since
# they are inverters outside the clock-tree cell list, and the taps are balanced below anyway.
# Leaves and branches take the smaller buffers. Left to choose, the builder put a buf_16 in each of
# its 3,632 nodes (run c8), which took 165,000 um2 and packed the register block below the fabric
# pins to 84% of its area.
clock_tree_synthesis -clk_nets [join [concat $tap_nets clk_fab]] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8
puts "cts: trees built below [llength $tap_nets] taps after [elapsed] s"

# Split tree buffers over the fanout limit
# The tree builder can hang more than eight clusters on one buffer (16 below a lane tap of run
# c3), so such a buffer gets twins beside it that drive the loads west to east in equal shares.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} continue
    set driver [[$net getFirstOutput] getInst]
    set shares [expr {int(ceil([llength $loads] / 8.0))}]
    set share [expr {int(ceil([llength $loads] / double($shares)))}]
    set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    for {set part 1} {$part < $shares} {incr part} {
        set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$part]
        $twin setLocation {*}[$driver getLocation]
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block [$net getName]_$part]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        foreach load [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $twin_net
        }
    }
    puts "cts: [$net getName] split from [llength $loads] loads into $shares"
    incr split
}
puts "cts: $split tree buffers split"

# Legalize the tree buffers
detailed_placement

# Estimate clock wires as trunk wires
# The platform's clock wire is a thin lower-metal one, ten times too resistive for the trunk on
# double-width Metal5 and TopMetal1, which sets the insertion delay. The leaf wires are short, so
# their resistance matters little.
set_scaled_wire_rc -clock 3.0e-4 1.2e-4
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets count from the mean register arrival, which exists only once the tree does.
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
puts "cts: constraints read on the propagated tree"

# Stop on registers that the tree left without a clock
check_constraints

# Name the taps for the arrival procedures
set tap_names {}
foreach tap $taps {
    dict set tap_names [$tap getName] $tap
}
source $::env(FLOW_DIR)/clock_taps.tcl

# Balance the taps
# Every tap whose registers see the clock well before the latest tap's gets one more buffer after
# it in each round, which delays everything below it alike. A buffer adds about 130 ps at the slow
# corner, so a tap is padded only while it is more than half of that early, and the latest tap of
# the first round stays the target.
set tolerance 65e-12
set pad_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set pads 0
set target ""
for {set round 1} {$round <= 12} {incr round} {
    set means [tap_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$target eq ""} {
        set target $latest
    }
    puts [format "cts: balance round %d, tap means %.3f to %.3f ns" $round [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
    set added 0
    dict for {name mean} $means {
        if {$target - $mean <= $tolerance} continue
        pad_after [dict get $tap_names $name] clock_pad_$pads
        incr pads
        incr added
    }
    if {$added == 0} break
}
puts "cts: $pads balancing buffers added"

# Legalize the balancing buffers and read the constraints again
# The register nearest the mean arrival, which the port budgets count from, may have changed.
detailed_placement
estimate_parasitics -placement
read_constraints $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_latency -clocks clk_core
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair slew, capacitance and fanout
# The clock gates now stand at their box centres, often far from the logic that drives their
# enables, and those nets need buffers before timing repair. Slew is repaired to half the limit, as
# at placement.
repair_design -slew_margin 50 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
# Buffer removal is skipped, because its slew estimate ran for over twenty minutes on this netlist
# without a single move. Buffering is skipped too, because it strung dozens of single-drive buffers
# along the CORDIC's paths and then failed on them, while sizing alone reached the same slack.
repair_timing -setup -setup_margin 0.35 -repair_tns 100 -skip_buffer_removal -skip_buffering
puts "cts: setup repaired after [elapsed] s"

# Repair hold at both corners with the delay cells of the hold list
repair_hold 0.08
puts "cts: hold repaired after [elapsed] s"

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and area
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/cts/timing_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/cts/timing_fast.rpt
report_clock_latency -clocks clk_core
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "cts: [llength [$block getInsts]] instances"

write_db $build/cts/ulsync.odb
puts "cts: wrote $build/cts/ulsync.odb after [elapsed] s"
