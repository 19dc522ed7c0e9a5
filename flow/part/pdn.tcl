# Partition power grid

# Join the supply pins
# The macros' array supply VDDARRAY! is on the same supply as VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# Metal1 rails along the rows, and TopMetal1 straps over the whole height,
# which become the partition's supply pins for the top's TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 26.88 -pitch 60.48 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay the macro grid
# The macros' supplies are upright Metal4 pins: VSS! over the full height,
# VDD! in the lower 47 um and VDDARRAY! above 53.4 um. Metal5 straps every
# 10 um cross them all and meet the TopMetal1 straps above.
define_pdn_grid -name lane_macros -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist \
  -voltage_domains CORE -starts_with POWER -halo 2.0
add_pdn_stripe -grid lane_macros -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid lane_macros -layers {Metal4 Metal5}
add_pdn_connect -grid lane_macros -layers {Metal5 TopMetal1}

# Build it
pdngen
