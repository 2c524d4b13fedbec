# Floorplan and scan check

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
set build $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/ulsync.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan/ulsync.odb"}]
set legalized [expr {!([info exists ::env(CHECKED_STAGE)] && $::env(CHECKED_STAGE) eq "gpl")}]

set passed 0
set failed 0
proc verdict {ok message} {
    if {$ok} {
        puts "PASS: $message"
        incr ::passed
    } else {
        puts "FAIL: $message"
        incr ::failed
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc area_of {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Starting utilization, from the floorplan database: 52%, within half a point
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start_block [[$floorplan getChip] getBlock]
lassign [area_of $start_block] cells macros
set core [$start_block getCoreArea]
set utilization [expr {100 * ($cells + $macros) / (double([$core dx]) * [$core dy])}]
verdict [expr {abs($utilization - 52.0) <= 0.5}] [format "starting utilization %.2f%% (52%% +/- 0.5)" $utilization]

# Outline, from the placed database
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 2.0) < 0.002}] [format "outline %.2f x %.2f um, aspect %.4f (2:1)" [microns [$die dx]] [microns [$die dy]] $ratio]

# Macros: legal, R0 or MX, on the grid
set core [$block getCoreArea]
set buffers {}
set stores {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend buffers $inst }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend stores $inst }
    }
}
verdict [expr {[llength $buffers] == 8 && [llength $stores] == 1}] "8 LTF buffers and 1 reference store found by master"
set macros [concat $buffers $stores]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    verdict [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient] (R0 or MX)"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round($row_height * $dbu) == 0}]
    verdict [expr {[$inst isFixed] && $inside && $on_grid}] "$name fixed, inside the core, on the placement grid"
}

# Array: two columns 60 um apart, rows paired across channels of 90 um at least
set columns [lsort -integer -unique [lmap inst $buffers {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $buffers {[$inst getBBox] yMin}]]
if {[llength $columns] == 2 && [llength $rows] == 4} {
    set width [[[lindex $buffers 0] getBBox] getDX]
    set height [[[lindex $buffers 0] getBBox] getDY]
    set gap [microns [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]]
    verdict [expr {$gap >= 60.0 && $gap < 61.0}] [format "column gap %.2f um (60)" $gap]
    foreach {lower upper label} {0 1 B 2 3 A} {
        set channel_box($label) [list [lindex $columns 0] [expr {[lindex $rows $lower] + $height}] \
            [expr {[lindex $columns 1] + $width}] [lindex $rows $upper]]
        set channel [microns [expr {[lindex $rows $upper] - [lindex $rows $lower] - $height}]]
        verdict [expr {$channel >= 90.0}] [format "channel %s %.2f um between facing macros (90 at least)" $label $channel]
        foreach inst $buffers {
            set y [[$inst getBBox] yMin]
            if {$y == [lindex $rows $lower]} {
                verdict [expr {[$inst getOrient] eq "MX"}] "[$inst getName] below channel $label faces it (MX)"
            } elseif {$y == [lindex $rows $upper]} {
                verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] above channel $label faces it (R0)"
            }
        }
    }
} else {
    verdict 0 "LTF buffers form 2 columns and 4 rows ([llength $columns] and [llength $rows] found)"
}

# Channels: each bank's pin and capture registers lie in its pin channel
# Legalization may push a few a short way past a crowded channel's edge, so a register counts as
# in its channel up to 30 um beyond it.
set regions [$block getRegions]
verdict [expr {[llength $regions] == 2 && [array size channel_box] == 2}] "[llength $regions] channel regions and [array size channel_box] channels (2)"
set reach [expr {round(30.0 * $dbu)}]
foreach region $regions {
    set label [expr {[$region getName] eq "channel_bank0" ? "A" : "B"}]
    if {![info exists channel_box($label)]} continue
    lassign $channel_box($label) x1 y1 x2 y2
    set members [$region getRegionInsts]
    set outside 0
    set farthest 0
    foreach inst $members {
        set cell [$inst getBBox]
        set distance [expr {max(0, $x1 - [$cell xMin], [$cell xMax] - $x2, $y1 - [$cell yMin], [$cell yMax] - $y2)}]
        if {$distance > 0} { incr outside }
        set farthest [expr {max($farthest, $distance)}]
    }
    verdict [expr {[llength $members] > 0 && $farthest <= $reach}] [format "%s: %d registers in channel %s, %d past its edge, the farthest by %.2f um (30 at most)" \
        [$region getName] [llength $members] $label $outside [microns $farthest]]
}

# Keep-outs: hard blockages over each macro's 10 um halo on its edges other than the pin edge
set halo [expr {round(10.0 * $dbu)}]
set hard_blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
proc blocked {x1 y1 x2 y2} {
    foreach box $::hard_blockages {
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
    }
    return 0
}
set bands {}
set open_sides 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    if {[$inst getOrient] eq "R0"} {
        set far [list $x1 [$box yMax] $x2 [expr {[$box yMax] + $halo}]]
        lappend bands [list $inst $x1 [$box yMin] $x2 [expr {[$box yMax] + $halo}]]
    } else {
        set far [list $x1 [expr {[$box yMin] - $halo}] $x2 [$box yMin]]
        lappend bands [list $inst $x1 [expr {[$box yMin] - $halo}] $x2 [$box yMax]]
    }
    set sides [list [list $x1 [$box yMin] [$box xMin] [$box yMax]] [list [$box xMax] [$box yMin] $x2 [$box yMax]] $far]
    foreach side $sides {
        if {![blocked {*}$side]} {
            puts "  [$inst getName] has an edge without its hard blockage"
            incr open_sides
        }
    }
}
verdict [expr {$open_sides == 0}] "hard blockages cover the halos of [llength $macros] macros ($open_sides edges open)"

# Keep-outs: no legalized cell on a macro or within its halo
# Global placement leaves cells in the blockages, and detailed placement moves them out, so cell
# positions are judged only on a legalized database.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band macro x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {$intruders < 5 && $legalized} { puts "  [$inst getName] lies within 10 um of [$macro getName]" }
            incr intruders
        }
    }
}
if {$legalized} {
    verdict [expr {$intruders == 0}] "no cell on a macro or within its 10 um halo ($intruders found)"
} else {
    puts "NOTE: $intruders globally placed cells lie on a macro or in its halo, not judged before legalization"
}

# Pin sides
set die_width [$die dx]
set die_height [$die dy]
proc pin_side {bterm} {
    global die_width die_height
    set box [$bterm getBBox]
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= $die_width} { return east }
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= $die_height} { return north }
    return inside
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    switch -glob $name {
        tone_* { set ok [expr {$side eq "west"}] }
        res_* { set ok [expr {$side eq "east"}] }
        fab_* - clk_fab - rst_fab_n { set ok [expr {$side eq "north"}] }
        clk_core - rst_core_n { set ok [expr {$side eq "west" && [$box yMax] < 0.1 * $die_height}] }
        scan_* { set ok [expr {$side eq "south" && [$box xMax] < 0.5 * $die_width}] }
        default { set ok 0 }
    }
    if {!$ok} {
        puts "  $name is on the $side edge at ([microns [$box xMin]], [microns [$box yMin]])"
        incr misplaced
    }
}
verdict [expr {$misplaced == 0}] "$signal_pins signal pins on their edges ($misplaced misplaced)"

# Scan chains: eight, balanced within one register, lockup latch at the clock change
set registers 0
set lengths {}
set seen {}
set latches 0
set chain_errors 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr registers }
    if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $lockup_latch} {
        puts "  [$inst getName] is a register without scan"
        incr chain_errors
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    if {[catch {trace_chain "scan_in\[$chain\]"} result]} {
        verdict 0 "chain $chain: $result"
        continue
    }
    lassign $result cells end
    set domains {}
    set count 0
    foreach cell $cells {
        if {[[$cell getMaster] getName] eq $lockup_latch} {
            incr latches
            set gate [clock_domain $cell GATE_N]
            set reset [net_driver [[$cell findITerm RESET_B] getNet]]
            set tied [expr {![string match *dbBTerm* $reset] && $reset ne "NULL" && [[[$reset getInst] getMaster] getName] eq [lindex $tie_high 0]}]
            verdict [expr {$gate eq "clk_fab" && $tied}] "chain $chain lockup latch [$cell getName] opens on clk_fab low, RESET_B tied high"
            lappend domains latch
            continue
        }
        incr count
        dict set seen [$cell getName] 1
        set domain [clock_domain $cell CLK]
        if {[lindex $domains end] ne $domain} { lappend domains $domain }
    }
    lappend lengths $count
    set order [join $domains " "]
    set order_ok [expr {$order in {clk_core clk_fab {clk_fab latch clk_core}}}]
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $end with $count registers"
    verdict $order_ok "chain $chain clock order: $order"
    set last [lindex $cells end]
    if {$last ne ""} {
        verdict [expr {![is_first_stage $last]}] "chain $chain does not end on a synchronizer first stage ([$last getName])"
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $lengths] == 8 && $spread >= 0 && $spread <= 1}] "chain lengths $lengths differ by $spread (1 at most)"
verdict [expr {[dict size $seen] == $registers && $chain_errors == 0}] "[dict size $seen] of $registers scan registers on the chains, $chain_errors registers without scan"
verdict [expr {$latches >= 1}] "$latches lockup latch(es)"

# Routing layers: signals on Metal2 to TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [expr {[$block getMaxRoutingLayer] > 0 ? [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] : "unset"}]
verdict [expr {$lowest eq "Metal2" && $highest eq "TopMetal1"}] "signal routing layers $lowest to $highest (Metal2 to TopMetal1)"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
verdict [expr {$top_shapes == 0}] "no supply or pin shape on TopMetal2 ($top_shapes found)"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
