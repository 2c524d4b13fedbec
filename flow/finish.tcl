# ULSYNC fill and final views

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)
set final $build/final

read_db $build/eco/ulsync.odb
source $rc_script
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/flow.sdc
set block [ord::get_db_block]
puts "finish: read [llength [$block getInsts]] instances after [elapsed] s"

# Fill the rows with plain filler cells
# Decap cells break the kit's Metal1 spacing rule next to some cells, so the rows take none.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename internal nets that carry a port's name
# Port buffering leaves the old port net inside under the port's name, and a netlist written from
# the database would then drive that port twice.
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] ne "NULL"} {
        puts "finish: internal net [$net getName] renamed [$net getName]_internal"
        $net rename "[$net getName]_internal"
    }
}

# Stop on a net that shares a cell's name
# Yosys refuses such a netlist, and the SPEF reader leaves the net without parasitics.
set shared 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "finish: net [$net getName] shares a cell's name"
        incr shared
    }
}
if {$shared} {
    stage_error "$shared nets share a cell's name"
}

# Write the database, the DEF and the netlist
write_db $final/ulsync.odb
write_def $final/ulsync.def
write_verilog -remove_cells $fill_cells $final/ulsync.v
puts "finish: wrote ulsync.odb, ulsync.def and ulsync.v"

# Stream the GDS with the platform's KLayout set-up
# KLayout reads a .lyt's LEF paths from the DEF's folder, so the copy lists them relative to it.
# Streamed from elsewhere, the GDS would lose its vias with only a warning.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set template [open $platform/sg13g2.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lefs {
    set relative [exec realpath --relative-to=$final $lef]
    append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology
set copy [open $final/sg13g2.lyt w]
puts -nonewline $copy $technology
close $copy
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach sram $srams {
    lappend gds_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram.gds
}
# The kit's SRAM GDS holds its bit-kit edge, corner and tap cells empty, as the platform notes.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=ulsync -rd in_def=$final/ulsync.def -rd in_files=$gds_files \
    -rd seal_file= -rd out_file=$final/ulsync.gds -rd tech_file=$final/sg13g2.lyt \
    -rd layer_map=$platform/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote ulsync.gds after [elapsed] s"

# Report timing on extracted parasitics
# Extraction drops the router's patches from the database, so it runs only after every view is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ulsync.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/ulsync.spef
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $final/timing_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $final/timing_fast.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "finish: done after [elapsed] s"
