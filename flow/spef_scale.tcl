# Corner copies of an extracted SPEF

# Write a copy of a SPEF whose capacitance unit carries a corner's wire scale
# Sign-off reads the nominal extraction with its capacitance scaled by corner, and only the
# *C_UNIT line differs, so the copy changes that line and streams the rest.
proc write_scaled_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
        error "$source has no *C_UNIT line"
    }
}
