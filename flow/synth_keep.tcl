# Synthesis hook: keep registers apart and map small memories

# Select quietly and return the names, leaving out the warnings that tee also captures
proc selected {args} {
    set lines [split [tee -q -s result.string select -list {*}$args] "\n"]
    return [lsearch -all -inline -not -regexp $lines {^(Warning:|$)}]
}

proc keep_cells {module cells} {
    set found 0
    foreach name [selected -list-mod $module "$module\$*"] {
        set cells_found [selected "$name/$cells"]
        if {[llength $cells_found] == 0} continue
        setattr -set keep 1 "$name/$cells"
        incr found [llength $cells_found]
    }
    puts "synth_keep: $found cells kept in $module"
}

# Keep every cell of the synchronizers and clock gates, so that no pass merges or removes one
foreach module {sync_2ff reset_sync clock_gate} {
    keep_cells $module c:*
}

# Keep the SRAM pin registers apart
# Equal registers of two macros would otherwise merge into one that drives both from afar.
foreach module {ltf_buffers ref_store sram_256x48 sram_256x32} {
    keep_cells $module t:\$*dff*
}

# Keep the registers that drive the named wires, and fail if there are none
proc keep_copies {module wires what} {
    foreach name [selected -list-mod $module "$module\$*"] {
        set patterns [lmap wire $wires {string cat "$name/w:" $wire}]
        set unions [lrepeat [expr {[llength $patterns] - 1}] %u]
        set copies [selected {*}$patterns {*}$unions %ci1 "$name/t:\$*dff*" %i]
        if {[llength $copies] == 0} {
            error "synth_keep: no $what found in $name"
        }
        foreach copy $copies {
            setattr -set keep 1 $copy
        }
        puts "synth_keep: [llength $copies] $what kept in $name"
    }
}

# Keep the CORDIC's copies of its step select apart
# They hold equal values, and merged they would load one select bit with every shifter.
keep_copies cordic {shift_select_* combine_select_*} "step select registers"

# Keep the combiner's clear copies and the lanes' issue windows apart
# Merged, one late register would again load every residual or every lane clock gate.
keep_copies fit_combiner {clear_cfo_* clear_timing_*} "residual clear registers"
keep_copies fit_scheduler {*issue_window_copy} "issue window registers"

# Keep the named levels of every prefix adder
# Area recovery would otherwise fold each tree back into a ripple carry, 40 gates deep in the CORDIC.
set prefix_adders [selected -list-mod prefix_adder "prefix_adder\$*"]
if {[llength $prefix_adders] == 0} {
    error "synth_keep: no prefix adders found"
}
foreach name $prefix_adders {
    setattr -set keep 1 "$name/w:kept_generate"
}
puts "synth_keep: levels kept in [llength $prefix_adders] prefix adders"

# Map the small memories to flip-flops and logic now
# Left to synthesis, they are widened, trimmed of constant bits or retimed into ROM read ports first,
# and the flip-flops no longer carry the RTL's names (derotated_i[0][13] for derotated_i[1][0]).
# Larger memories stay for the flow's size check.
memory_collect
set small_memories {}
foreach memory [selected t:\$mem_v2] {
    set module [lindex [split $memory /] 0]
    set cell [string range $memory [expr {[string length $module] + 1}] end]
    set bits [expr {[rtlil::get_param -uint $module $cell WIDTH] * [rtlil::get_param -uint $module $cell SIZE]}]
    if {$bits <= $::env(SYNTH_MEMORY_MAX_BITS)} {
        lappend small_memories $memory
    }
}
if {[llength $small_memories] > 0} {
    memory_map {*}$small_memories
}
puts "synth_keep: [llength $small_memories] memories mapped to flip-flops and logic"
