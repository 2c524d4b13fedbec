# ULSYNC power grid

source $::env(FLOW_DIR)/session.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan/ulsync.odb

# Join every supply pin to VDD or VSS
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps are the block's supply pins. The chip owns TopMetal2, so nothing is drawn there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.24 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# A strap every 18.9 um reaches both the periphery pins, which cover only the pin-side third of
# the macro, and the array pins above them.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin is joined and that each net is one piece
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "pdn: every supply pin joined, VDD and VSS pass check_power_grid"

write_db $build/pdn/ulsync.odb
puts "pdn: wrote $build/pdn/ulsync.odb"
