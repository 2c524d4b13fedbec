# Starting utilization check

set build $::env(BUILD_DIR)
# UTILIZATION_DB names another database, e.g. the placed one, whose repair buffers and tie cells
# push it past the limit.
set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$build/floorplan/ulsync.odb"}]
set target 52.0
set tolerance 0.5

set misses 0
proc verdict {ok message} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]: $message"
    if {!$ok} { incr ::misses }
}

# Read the floorplan
if {![file readable $database]} {
    puts "FAIL: cannot read $database"
    puts "check_utilization: FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_utilization: read $database, [llength [$block getInsts]] instances"

# Sum the cell and macro areas
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "check_utilization: %d cells, %.0f um2" $cells $cell_area]
puts [format "check_utilization: %d macros, %.0f um2" $macros $macro_area]

# Report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "check_utilization: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Judge the aspect and the utilization
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - 2.0) <= 0.002}] [format "die aspect %.4f (limit 2:1 within 0.002)" $aspect]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$cells > 0 && abs($utilization - $target) <= $tolerance}] \
    [format "starting utilization %.2f%% (limit %.1f to %.1f%%)" $utilization [expr {$target - $tolerance}] [expr {$target + $tolerance}]]

if {$misses} {
    puts "check_utilization: FAIL, $misses of 2 items miss"
    exit 1
}
puts "check_utilization: PASS"
