# Scan flip-flop replacement

# Swap every flip-flop for its scan twin by hand. The masters differ in pin count, which
# swapMaster refuses, and the flow's scan_replace crashes once the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { stage_error "scan_en drives no net" }
set replaced 0
set added_area 0
foreach inst [$block getInsts] {
    set plain [$inst getMaster]
    if {![dict exists $scan_map [$plain getName]]} continue
    set scan [$db findMaster [dict get $scan_map [$plain getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
    set added_area [expr {$added_area + [$scan getWidth] * [$scan getHeight] - [$plain getWidth] * [$plain getHeight]}]
}

# Refuse any register that has no scan twin
set scan_cells [dict values $scan_map]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl)} $master] && $master ni $scan_cells} {
        stage_error "[$inst getName] ($master) has no scan twin"
    }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan: %d flip-flops replaced, %.0f um2 added" $replaced [expr {$added_area / double($dbu * $dbu)}]]
