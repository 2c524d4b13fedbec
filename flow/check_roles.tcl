# Cell role check

source $::env(TECH_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(ROLES_DB)] ? $::env(ROLES_DB) : "$build/final/ulsync.odb"}]
set clock_ports {clk_core clk_fab}

set misses 0
set items 0
proc verdict {ok message} {
    incr ::items
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}

# Read the database and the cell functions
if {![file readable $database]} {
    puts "FAIL: cannot read $database"
    puts "check_roles: FAIL"
    exit 1
}
foreach lib $libs(slow) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts "check_roles: read $database, [llength [$block getInsts]] instances"

# Swap one instance's master in memory when ROLES_SWAP names both
# This feeds the check a known bad block, e.g. ROLES_SWAP="clock_trunk_root sg13g2_buf_2".
if {[info exists ::env(ROLES_SWAP)]} {
    lassign $::env(ROLES_SWAP) swap_instance swap_master
    set inst [$block findInst $swap_instance]
    set master [[ord::get_db] findMaster $swap_master]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        puts "FAIL: cannot swap $swap_instance to $swap_master"
        puts "check_roles: FAIL"
        exit 1
    }
    puts "check_roles: $swap_instance swapped to $swap_master in memory"
}

# Allowed masters by role
set allowed [dict create \
    macro $srams \
    fill $fill_cells \
    antenna [list $antenna_cell] \
    tie [list [lindex $tie_high 0] [lindex $tie_low 0]] \
    "clock gate" [list $clock_gate] \
    "scan flop" [dict values $scan_map] \
    "lockup latch" [list $lockup_latch] \
    "clock buffer" $clock_buffers \
    "clock inverter" $clock_inverters \
    "hold buffer" $hold_cells]

# Sort each master by function
proc kind_of {master} {
    switch [$master getType] {
        BLOCK { return macro }
        CORE_SPACER { return fill }
        CORE_ANTENNACELL { return antenna }
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return unknown
    }
    if {[$cell is_buffer]} { return buffer }
    if {[$cell is_inverter]} { return inverter }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        lappend roles [$arcs role]
    }
    if {"Latch En to Q" in $roles} { return latch }
    if {"Reg Clk to Q" in $roles} { return "flip-flop" }
    if {"setup" in $roles} { return "clock gate" }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "OUTPUT"} { incr inputs }
    }
    if {$inputs == 0} { return tie }
    return logic
}
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kinds [$master getName]]} {
        dict set kinds [$master getName] [kind_of $master]
    }
}

# Trace the clock nets from the clock ports through buffers, inverters and clock gates
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
set clock_cells [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
set clock_nets 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells [$inst getName]]} continue
        set kind [dict get $kinds [[$inst getMaster] getName]]
        if {$kind ni {buffer inverter "clock gate"}} continue
        dict set clock_cells [$inst getName] 1
        set next [output_net $inst]
        if {$next ne ""} {
            lappend pending $next
        }
    }
}
puts "check_roles: [dict size $clock_cells] buffers, inverters and clock gates on $clock_nets clock nets"

# Give every instance its role
# The resizer names the buffers of hold repair hold<N>, and this is the only mark they carry.
set counts [dict create]
set samples [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [dict get $kinds $master]
    switch $kind {
        buffer {
            if {[dict exists $clock_cells $name]} {
                set role "clock buffer"
            } elseif {[string match hold* $name]} {
                set role "hold buffer"
            } else {
                set role logic
            }
        }
        inverter { set role [expr {[dict exists $clock_cells $name] ? "clock inverter" : "logic"}] }
        "flip-flop" { set role "scan flop" }
        latch { set role "lockup latch" }
        default { set role $kind }
    }
    dict incr counts [list $role $master]
    if {![dict exists $samples [list $role $master]]} {
        dict set samples [list $role $master] $name
    }
}

# Judge each master in its role
puts "check_roles: instances by role and master"
set offenders [dict create]
set dont_use_found 0
foreach key [lsort [dict keys $counts]] {
    lassign $key role master
    set count [dict get $counts $key]
    if {[dict exists $allowed $role]} {
        set ok [expr {$master in [dict get $allowed $role]}]
    } else {
        set ok [expr {$role eq "logic" && $master ni $dont_use}]
    }
    if {$master in $dont_use && !$ok} {
        incr dont_use_found $count
    }
    if {!$ok} {
        dict lappend offenders $role "$master x$count (e.g. [dict get $samples $key])"
    }
    puts [format "  %-14s %-32s %7d %s" $role $master $count [expr {$ok ? "" : "not allowed"}]]
}
foreach role [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set total 0
    dict for {key count} $counts {
        if {[lindex $key 0] eq $role} { incr total $count }
    }
    set limit [expr {[dict exists $allowed $role] ? "only [join [dict get $allowed $role] {, }]" : "no don't-use cell"}]
    if {[dict exists $offenders $role]} {
        verdict 0 "$role: $total instances, [join [dict get $offenders $role] {, }] (limit $limit)"
    } else {
        verdict 1 "$role: $total instances (limit $limit)"
    }
}
verdict [expr {$dont_use_found == 0}] "$dont_use_found don't-use instances outside the role lists that name them (limit 0)"

# Require a routed database
# The set-up's roles bind the routed block, so a database without detailed routes proves nothing.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
verdict $routed "database holds detailed routes"

if {$misses} {
    puts "check_roles: FAIL, $misses of $items items miss"
    exit 1
}
puts "check_roles: PASS"
