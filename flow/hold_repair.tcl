# Hold repair with the hold list

# Repair hold at both corners with the delay cells of the hold list
# Every other buffer is held back for this step only, so that the repair draws on the hold list.
proc repair_hold {margin} {
    global hold_cells
    set held_back {}
    foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
        set name [get_name $cell]
        if {$name ni $hold_cells && $name ni $held_back} {
            lappend held_back $name
        }
    }
    set_dont_use $held_back
    repair_timing -hold -hold_margin $margin
    unset_dont_use $held_back
}
