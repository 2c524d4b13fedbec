# Technology set-up generator

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh techgen.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc fail {message} {
    puts stderr "techgen: ERROR: $message"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Locate the kit and the platform
foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)]} { fail "$name is not set" }
}
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
puts "techgen: platform $platform_dir"
puts "techgen: SRAMs    $sram_dir"

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Read the platform settings
set platform_config [slurp $platform_dir/config.mk]
regsub -all {\\\n} $platform_config " " platform_config
proc make_list {text name} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*export\\s+$name\\s*(\\?=|\\+=|=)\\s*(.*)$" $line -> op value]} {
            lappend found {*}$value
        }
    }
    return $found
}
set platform_dont_use [make_list $platform_config DONT_USE_CELLS]
set platform_fill [make_list $platform_config FILL_CELLS]
set site [make_list $platform_config PLACE_SITE]
if {[llength $platform_dont_use] == 0 || [llength $platform_fill] == 0 || [llength $site] != 1} {
    fail "platform config.mk no longer lists DONT_USE_CELLS, FILL_CELLS and PLACE_SITE"
}

# Collect the kit's cells from LEF and every corner's Liberty
set lef_text [slurp $cell_lef]
set lef_cells [lmap {all name} [regexp -all -inline -line {^MACRO\s+(\S+)} $lef_text] {set name}]
set lef_classes [dict create]
foreach {all name class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+([A-Z ]+?)\s*;} $lef_text] {
    dict set lef_classes $name $class
}
foreach {corner suffix} $corners {
    set lib_files($corner) [list $platform_dir/lib/sg13g2_stdcell_$suffix.lib]
    set text [slurp [lindex $lib_files($corner) 0]]
    set lib_cells($corner) [lmap {all name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {set name}]
}

proc require_cells {role cells} {
    global lef_cells lib_cells
    foreach cell $cells {
        if {$cell ni $lef_cells} { fail "$role cell $cell is not in the kit's LEF" }
        foreach corner [array names lib_cells] {
            if {$cell ni $lib_cells($corner)} { fail "$role cell $cell has no $corner Liberty view" }
        }
    }
}

# Check the site
if {![regexp "SITE\\s+$site\\s+CLASS\\s+CORE\\s*;\\s*SYMMETRY\\s+\[^;\]*;\\s*SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $lef_text -> site_width row_height]} {
    fail "site $site not found in $cell_lef"
}
puts "techgen: site $site $site_width x $row_height"

# Derive the tracks from the technology LEF
set tech_text [slurp $tech_lef]
set layers {}
foreach {all layer direction pitch} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;\s*DIRECTION\s+(\S+)\s*;\s*PITCH\s+([0-9.]+)} $tech_text] {
    dict set layers $layer [list $direction $pitch]
}
set x_pitch $site_width
set y_pitch {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $layers $layer]} { fail "routing layer $layer missing from $tech_lef" }
    lassign [dict get $layers $layer] direction pitch
    if {$direction eq "VERTICAL" && abs($pitch - $x_pitch) > 1e-6} {
        fail "$layer pitch $pitch differs from the site width $x_pitch"
    }
    if {$direction eq "HORIZONTAL"} { lappend y_pitch $pitch }
}
set y_pitch [lsort -unique -real $y_pitch]
if {[llength $y_pitch] != 1} { fail "horizontal layers disagree on pitch: $y_pitch" }
set rows_per_track [expr {$row_height / $y_pitch}]
if {abs($rows_per_track - round($rows_per_track)) > 1e-6} {
    fail "row height $row_height is not a whole number of $y_pitch tracks"
}

# Keep the platform's TopMetal1 tracks and drop TopMetal2
set platform_tracks [slurp $platform_dir/make_tracks.tcl]
if {![regexp -line {^make_tracks TopMetal1 .*$} $platform_tracks top_tracks]} {
    fail "platform make_tracks.tcl has no TopMetal1 line"
}

# Tie, fill and tap cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set fill_cells [lsearch -all -inline -not -glob $platform_fill *decap*]
set tap_cells [dict keys [dict filter $lef_classes value {CORE WELLTAP}]]
if {[llength $tap_cells] != 0} { fail "the kit now has tap cells ($tap_cells): the set-up must place them" }
require_cells tie [list [lindex $tie_high 0] [lindex $tie_low 0]]
require_cells fill $fill_cells

# Role lists
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_inverters {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_root_buffer sg13g2_buf_16
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set clock_gate sg13g2_slgcp_1
set lockup_latch sg13g2_dllrq_1
set antenna_cell sg13g2_antennanp
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
require_cells "clock tree" [concat $clock_buffers $clock_inverters]
require_cells "hold repair" $hold_cells
require_cells "clock gating" $clock_gate
require_cells scan [concat [dict keys $scan_map] [dict values $scan_map] $lockup_latch]
require_cells antenna $antenna_cell

# Check that each scan flop keeps the pins of the flop it replaces
foreach {plain scan} $scan_map {
    foreach cell [list $plain $scan] {
        if {![regexp "MACRO $cell\\M(.*?)END $cell" $lef_text -> body]} { fail "no LEF body for $cell" }
        set pins($cell) [lmap {all pin} [regexp -all -inline {PIN\s+(\S+)} $body] {set pin}]
    }
    foreach pin $pins($plain) {
        if {$pin ni $pins($scan)} { fail "$scan lacks pin $pin of $plain" }
    }
    foreach pin {SCD SCE} {
        if {$pin ni $pins($scan)} { fail "$scan has no $pin pin" }
    }
}

# Add to the platform's don't-use list
# Latches, tri-state drivers, scan flops and the lockup latch are placed only by the flow's own
# scripts, so synthesis and the resizer must never pick them.
set dont_use_added [concat \
    {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1} \
    {sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8} \
    [dict values $scan_map] sg13g2_sdfbbp_1 $antenna_cell \
    {sg13g2_decap_4 sg13g2_decap_8} $fill_cells]
set dont_use [lsort -unique [concat $platform_dont_use $dont_use_added]]
foreach cell $platform_dont_use {
    if {$cell ni $dont_use} { fail "platform don't-use cell $cell was dropped" }
}
require_cells "don't-use" $dont_use

# Collect the views
set lefs [list $tech_lef $cell_lef]
foreach sram $srams {
    lappend lefs $sram_dir/lef/$sram.lef
    foreach {corner suffix} $sram_corners {
        lappend lib_files($corner) $sram_dir/lib/${sram}_$suffix.lib
    }
}
foreach path [concat $lefs $lib_files(slow) $lib_files(fast) $lib_files(typ) $platform_dir/setRC.tcl] {
    if {![file readable $path]} { fail "missing view $path" }
}

# Write the set-up
set title "# Technology set-up for ulsync, generated by flow/techgen.tcl from $env(PDK_ROOT) and $platform_dir"
set channel [open $out_dir/setup.tcl w]
puts $channel $title
puts $channel ""
puts $channel "set tech_lef [list $tech_lef]"
puts $channel "set lefs [list $lefs]"
foreach corner {slow fast typ} {
    puts $channel "set libs($corner) [list $lib_files($corner)]"
}
puts $channel "set srams [list $srams]"
puts $channel "set platform_rc_script [list $platform_dir/setRC.tcl]"
puts $channel "set rc_script [list [file normalize [file join [file dirname [info script]] layer_rc.tcl]]]"
puts $channel ""
puts $channel "set site [list $site]"
puts $channel "set site_width $site_width"
puts $channel "set row_height $row_height"
puts $channel "# The kit has no well taps: its cells carry their own ties."
puts $channel "set tap_cells {}"
puts $channel "set tie_high [list $tie_high]"
puts $channel "set tie_low [list $tie_low]"
puts $channel "set fill_cells [list $fill_cells]"
puts $channel ""
puts $channel "set dont_use [list $dont_use]"
puts $channel "set clock_buffers [list $clock_buffers]"
puts $channel "set clock_inverters [list $clock_inverters]"
puts $channel "set clock_root_buffer $clock_root_buffer"
puts $channel "set hold_cells [list $hold_cells]"
puts $channel "set clock_gate $clock_gate"
puts $channel "set scan_map [list [string trim [regsub -all {\s+} $scan_map " "]]]"
puts $channel "set lockup_latch $lockup_latch"
puts $channel "set antenna_cell $antenna_cell"
close $channel

set channel [open $out_dir/tracks.tcl w]
puts $channel "# Routing tracks for ulsync, generated by flow/techgen.tcl"
puts $channel "# The cells' grid is $x_pitch in x and $y_pitch in y on every layer up to Metal5."
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $channel "make_tracks $layer -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.0 -y_pitch $y_pitch"
}
puts $channel $top_tracks
close $channel

set channel [open $out_dir/roles.mk w]
puts $channel "# Synthesis cell lists for ulsync, generated by flow/techgen.tcl"
puts $channel "export DONT_USE_CELLS = $dont_use"
close $channel

puts "techgen: [llength $dont_use] don't-use cells ([llength $platform_dont_use] from the platform)"
puts "techgen: fill $fill_cells"
puts "techgen: tracks $x_pitch x $y_pitch on Metal1-Metal5, TopMetal1 as the platform, no TopMetal2"
puts "techgen: wrote $out_dir/setup.tcl tracks.tcl roles.mk"
