# ULSYNC floorplan

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)

# Read the synthesized design
read_db $build/synth/1_synth.odb
read_constraints $::env(FLOW_DIR)/flow.sdc
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan: [llength [$block getInsts]] instances from synthesis"

# Drop ABC's buffers, as REMOVE_ABC_BUFFERS does in the stock flow, so that the core is sized on
# logic alone
remove_buffers
eliminate_dead_logic

# Swap in scan flip-flops before the core is sized, because they add area
source $::env(FLOW_DIR)/scan_replace.tcl

# Measure the cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Keep the frozen 2:1 outline
# The outline was sized at RTL freeze for 52% starting utilization, and it stays fixed since then, so
# that later synthesis changes no longer move it (the memory mapping of the second pass gave a die
# 7.56 um narrower). The margins keep the core origin on the site and row grid, which the tracks
# start from.
set margin_x 10.08
set margin_y 11.34
set core_height 1345.68
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TECH_DIR)/tracks.tcl
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.2f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by master
set buffers {}
set reference {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend buffers $inst }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend reference $inst }
    }
}
if {[llength $buffers] != 8 || [llength $reference] != 1} {
    stage_error "expected 8 LTF buffers and 1 reference store, found [llength $buffers] and [llength $reference]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# Lay out the LTF buffer array in the east
# Rows pair up across a pin channel: R0 above with its pins on its lower edge, MX below. The fit
# lanes take the strip east of the array. Channels of 90 um overflowed horizontally at both ends
# in a trial global route, so they are 120 um wide.
set channel 120.0
set bank_gap 30.0
set column_gap 60.0
set lane_strip 240.0
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
set column_pitch [snap_up [expr {$buffer_width + $column_gap}] $site_width]
set array_width [expr {$column_pitch + $buffer_width}]
set west_column [expr {floor(($core_width - $lane_strip - $array_width) / $site_width) * $site_width}]
set pair_pitch [snap_up [expr {$buffer_height + $channel}] $row_height]
set bank_pitch [snap_up [expr {$pair_pitch + $buffer_height + $bank_gap}] $row_height]
set array_height [expr {$bank_pitch + $pair_pitch + $buffer_height}]
set row_y(1) [expr {floor(($core_height - $array_height) / 2 / $row_height) * $row_height}]
set row_y(2) [expr {$row_y(1) + $pair_pitch}]
set row_y(3) [expr {$row_y(1) + $bank_pitch}]
set row_y(4) [expr {$row_y(3) + $pair_pitch}]
set row_orient(1) MX
set row_orient(2) R0
set row_orient(3) MX
set row_orient(4) R0

# Place each buffer by its bank, antenna and symbol
# Bank 0 takes rows 4 and 3 around channel A, bank 1 rows 2 and 1 around channel B; antenna 0 lies
# above its channel, and symbol 1 in the east column.
set placed {}
foreach inst $buffers {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {bank\[(\d)\]} $name -> bank] || ![regexp {antenna\[(\d)\]} $name -> antenna]
        || ![regexp {symbol\[(\d)\]} $name -> symbol]} {
        stage_error "cannot tell bank, antenna and symbol of [$inst getName]"
    }
    set row [expr {4 - 2 * $bank - $antenna}]
    set x [expr {$core_x + $west_column + $symbol * $column_pitch}]
    set y [expr {$core_y + $row_y($row)}]
    if {[dict exists $placed $row,$symbol]} { stage_error "two buffers claim row $row column $symbol" }
    dict set placed $row,$symbol [$inst getName]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $row_orient($row) -exact
    puts [format "floorplan: %-50s row %d column %d %s at (%.2f, %.2f)" [$inst getName] $row $symbol $row_orient($row) $x $y]
}

# Place the reference store in the west, pins down towards the ingress
set halo 10.0
set store [lindex $reference 0]
set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]
if {$west_column < $store_width + 2 * $halo} {
    stage_error "the west region ($west_column um) is too narrow for the reference store"
}
set store_x [expr {$core_x + floor(($west_column - $store_width) / 2 / $site_width) * $site_width}]
set store_y [expr {$core_y + floor(0.62 * $core_height / $row_height) * $row_height}]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
puts [format "floorplan: %-50s R0 at (%.2f, %.2f)" [$store getName] $store_x $store_y]

# Remove the rows under the macros
cut_rows

# Keep cells off the macros' edges other than the pin edge
foreach inst [concat $buffers $reference] {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set width [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {$x1 - $width}] $y1 $x1 $y2
    odb::dbBlockage_create $block $x2 $y1 [expr {$x2 + $width}] $y2
    if {[$inst getOrient] eq "R0"} {
        odb::dbBlockage_create $block [expr {$x1 - $width}] $y2 [expr {$x2 + $width}] [expr {$y2 + $width}]
    } else {
        odb::dbBlockage_create $block [expr {$x1 - $width}] [expr {$y1 - $width}] [expr {$x2 + $width}] $y1
    }
}

# Hold logic out of the channel mouths until global routing has seen them
set mouth 40.0
foreach {lower upper} {1 2 3 4} {
    set y1 [expr {round(($core_y + $row_y($lower) + $buffer_height) * $dbu)}]
    set y2 [expr {round(($core_y + $row_y($upper)) * $dbu)}]
    set west_x [expr {$core_x + $west_column}]
    set east_x [expr {$west_x + $array_width}]
    foreach {x1 x2} [list $west_x [expr {$west_x + $mouth}] [expr {$east_x - $mouth}] $east_x] {
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] $y1 [expr {round($x2 * $dbu)}] $y2]
        $blockage setSoft
    }
}

# Keep each bank's pin and capture registers in its pin channel, clear of the mouths
# Bank 0 lies around channel A (rows 3 and 4), bank 1 around channel B (rows 1 and 2). Other
# cells may still use the channels.
foreach {bank lower upper} {0 3 4 1 1 2} {
    set region [odb::dbRegion_create $block "channel_bank$bank"]
    $region setRegionType INCLUSIVE
    set west_x [expr {$core_x + $west_column + $mouth}]
    set east_x [expr {$core_x + $west_column + $array_width - $mouth}]
    set bottom [expr {$core_y + [snap_up [expr {$row_y($lower) + $buffer_height}] $row_height]}]
    set top [expr {$core_y + floor($row_y($upper) / $row_height) * $row_height}]
    odb::dbBox_create $region [expr {round($west_x * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($east_x * $dbu)}] [expr {round($top * $dbu)}]

    # Keep other logic out of the channel
    # Global placement filled each channel to 55-60%, mostly with logic that does not serve the
    # SRAM pins, and global routing took its nets to cells above and below the array round the
    # macros. Global placement counts half of this soft blockage as taken, which left 31-36%, and
    # detailed placement ignores it.
    set blockage [odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($east_x * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity 50

    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "buffers.bank\\\[$bank\\\].*" $name] || [string match "buffers.capture\\\[$bank\\\]*" $name]} {
            if {[[$inst getMaster] isBlock]} continue
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} { stage_error "no pin or capture register of bank $bank found" }
    puts "floorplan: $members cells of bank $bank kept in its channel"
}

# Check the macros
foreach inst [concat $buffers $reference] {
    set box [$inst getBBox]
    if {![$inst isFixed]} { stage_error "[$inst getName] is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { stage_error "[$inst getName] is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_error "[$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
        stage_error "[$inst getName] is off the placement grid"
    }
    foreach other [concat $buffers $reference] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            stage_error "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "floorplan: 9 macros placed, fixed, inside the core, on the grid and apart"

# Assign the pins to their edges
# The core clock and reset enter at the southern end of the west edge.
set_io_pin_constraint -region left:20-60 -pin_names [get_ports {clk_core rst_core_n}]
set_io_pin_constraint -region [format "left:150-%.0f" [expr {$die_height - 150}]] \
    -pin_names [get_ports {tone_valid tone_ready tone_data[*] tone_tag[*]}]
set_io_pin_constraint -region [format "right:150-%.0f" [expr {$die_height - 150}]] \
    -pin_names [get_ports {res_valid res_ready res_data[*]}]
set_io_pin_constraint -region [format "top:60-%.0f" [expr {0.45 * $die_width}]] \
    -pin_names [get_ports {clk_fab rst_fab_n fab_*}]
set_io_pin_constraint -region [format "bottom:60-%.0f" [expr {0.5 * $die_width}]] \
    -pin_names [get_ports {scan_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Check the constraints against the netlist
check_constraints 1

# Save the floorplan
write_db $build/floorplan/ulsync.odb
puts "floorplan: wrote $build/floorplan/ulsync.odb"
