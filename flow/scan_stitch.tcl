# Scan chain stitching

source $::env(FLOW_DIR)/scan_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Order the registers along a Hilbert curve over the die's two square halves, so that a run of the
# order is a compact patch.
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set half [expr {[$die dy]}]
set side 1024
set fabric {}
set core {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set square [expr {$x >= $half}]
    set grid_x [expr {min($side - 1, int(($x - $square * $half) * $side / $half))}]
    set grid_y [expr {min($side - 1, int($y * $side / $half))}]
    set key [expr {$square * $side * $side + [hilbert_index $side $grid_x $grid_y]}]
    switch [clock_domain $inst CLK] {
        clk_fab { lappend fabric [list $key [$inst getName] $inst] }
        clk_core { lappend core [list $key [$inst getName] $inst] }
        default { stage_error "[$inst getName] is clocked by neither clk_core nor clk_fab" }
    }
}
set order {}
foreach entry [concat [lsort -index 0 -integer [lsort -index 1 $fabric]] [lsort -index 0 -integer [lsort -index 1 $core]]] {
    lappend order [lindex $entry 2]
}
puts "scan: [llength $order] registers, [llength $fabric] of them on clk_fab"

# Cut the order into eight chains that differ by one register at most
set chains 8
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members($chain) [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# Keep synchronizer first stages and port registers off the chain ends
# A first stage that drives a scan output fails the crossing check, and a register that already
# drives a port would give its net a second port.
proc good_end {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 0 }
    return [expr {![is_first_stage $inst]}]
}
set first_stages [llength [lmap inst $order {expr {[is_first_stage $inst] ? [$inst getName] : [continue]}}]]
puts "scan: $first_stages synchronizer first stages and other registers that sample another clock kept off the chain ends"
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {[llength $members($chain)] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[good_end [lindex $members($chain) $index]]} break
    }
    if {$index < 0} { stage_error "chain $chain has no register that can end it" }
    if {$index != $last} {
        set end [lindex $members($chain) $index]
        set members($chain) [linsert [lreplace $members($chain) $index $index] end $end]
        puts "scan: chain $chain now ends on [$end getName]"
    }
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    }
    return [$iterm getNet]
}

# Stitch each chain from scan_in to scan_out
# Where a chain passes from clk_fab to clk_core, a lockup latch that is open while clk_fab is low
# holds the fabric register's bit through the next rising edge.
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster [lindex $tie_high 0]]
set report [open $::env(BUILD_DIR)/gpl/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    set previous ""
    set fabric_count 0
    foreach inst $members($chain) {
        set domain [clock_domain $inst CLK]
        if {$previous ne "" && [clock_domain $previous CLK] ne $domain} {
            if {$domain ne "clk_core"} { stage_error "chain $chain passes from clk_core back to clk_fab" }
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
            set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts "scan: chain $chain lockup latch between [$previous getName] and [$inst getName]"
            puts $report "$chain [$latch getName] lockup"
        }
        if {$domain eq "clk_fab"} { incr fabric_count }
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $net
        puts $report "$chain [$inst getName] $domain"
        set net [q_net $inst]
        set previous $inst
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
    puts [format "scan: chain %d, %d registers (%d on clk_fab), ends on %s" $chain [llength $members($chain)] $fabric_count [$previous getName]]
}
close $report

# Drop tie cells left without a load
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        puts "scan: removed unloaded tie [$inst getName]"
        odb::dbInst_destroy $inst
    }
}
