# Partition routing

set build $::env(PART_BUILD)
set flow  [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# Read the clock tree
read_db $build/4_cts.odb
source $flow/../common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $flow/stages.tcl
set reports $build/reports
file mkdir $reports

# Protect the partition inputs
# The partition's abstract carries no antenna values, so the top's wires to
# its pins never see a gate and can break the antenna rule in the GDS. Each
# input gets a diode beside the first cell that it reaches. The port nets
# are kept from repairs, and are opened for the diode alone.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set location {0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set location [[$iterm getInst] getLocation]
      break
    }
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master ${name}_port_diode]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  incr diodes
}
puts "route: $diodes input diodes added"
buffer_input_ports
global_connect
detailed_placement
check_placement

# Route globally
# Signals use Metal2 to Metal5. Metal2 and Metal3 keep the most room in
# hand, since a crowded Metal2 slows the detailed route most. Every vertical
# route to lanes 1 and 2 passes beside the macro column, and the edge of the
# column next to lane 0 is the tightest place: at 0.55 on Metal2 and 0.5 on
# Metal3 it overflowed by one to three tracks there.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# Repair timing on the global routes
# Setup and hold are repaired again on the routes' parasitics, with the
# macro inputs padded as behind the tree. The design is then routed anew,
# because the incremental update left an edge over its adjusted capacity.
repair_timing -setup -setup_margin 0.25
repair_hold 0.25
detailed_placement
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grepair

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/5_groute_antennas.rpt
global_connect
check_placement

# Fill the rows
# Plain fill cells only, because decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
puts "route: $antennas antenna violations after the detailed route"
check_placement

# Save the routed design
# The DEF is written before extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def

# Report timing on extracted wires
source $flow/../common/parasitics.tcl
read_extracted_parasitics $build/parasitics
report_stage route
