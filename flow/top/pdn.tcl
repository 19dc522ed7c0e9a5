# Top power grid

read_db $::env(TOP_BUILD)/2_1_floorplan.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]

# Connect the supplies of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal2 straps run the full width of the die, where the chip's core ring
# feeds them at both ends. They are 10 um wide with 20 um between neighbours,
# clear of the 5 um spacing that TopMetal2 lines over 5 um wide need.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 30.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -macro -name partitions -cells {^htf_part$} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# VSS! runs the full height of the macro, VDD! only near the pin edge and
# VDDARRAY! over the rest, so a strap of each net every 20 um meets all three.
# The straps reach the core's TopMetal1 straps, which pass over the macros.
define_pdn_grid -macro -name srams -cells {^RM_IHPSG13_} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_2_pdn.odb
write_def $build/2_2_pdn.def
puts "pdn: written to $build/2_2_pdn.odb"
