# Partition placement

set build $::env(PART_BUILD)
set flow  [file dirname [info script]]

# Read the global placement
read_db $build/3_1_gplace.odb
source $flow/../common/corners.tcl
read_sdc $::env(PART_SDC)
set_routing_layers -signal Metal2-Metal5

# Insert the spare sites
# They stand among the globally placed cells until detailed placement
# legalizes them with the rest.
source $flow/spares.tcl

# Give slack beyond the target back for area
# The partition closes with half a nanosecond in hand, and without this the
# repairs after the tree spent about 3,000 um2 more on the layout with the
# spare sites than on release 1.5's, which put the utilization over 53%.
set_opt_config -spend_slack 1

# Buffer the ports
# The test inputs are held by case analysis in this mode, so the port
# buffering passes them over and they get their buffer one by one.
buffer_ports
foreach name {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Repair slew, load and fanout
# scan_en reaches every flop, and its tree is built here too.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup
repair_timing -setup
detailed_placement
spare_hold_places

# Pad the macro inputs for hold
# Every address, data and enable pin of the lane macros, functional and
# BIST, needs 0.85 ns of hold at the slow corner with sharp clock edges and
# about 1.0 ns behind a gated macro clock. Until the tree exists the clock
# is ideal, so a clock slew of 0.15 ns stands in for the gated macro clock.
# The macros' clock pins get 0.12 ns more hold uncertainty for this repair
# alone, so that only their inputs are padded beyond the common margin of
# 0.15 ns. The fast corner binds, and the macro inputs then arrive about
# 1.1 ns after the clock at the slow corner.
estimate_parasitics -placement
set_clock_transition 0.15 [get_clocks clk]
set macro_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *CLK"]
set_clock_uncertainty -hold 0.17 $macro_clocks
repair_timing -hold -hold_margin 0.15
unset_clock_uncertainty -hold $macro_clocks
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  -scenes slow > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes slow > $reports/3_place_hold.rpt
report_checks -path_delay min -group_path_count 40 -scenes slow \
  -to [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] \
  > $reports/3_place_macro_hold.rpt
set wns [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
set hold [sta::worst_slack -min -scene slow]
puts [format "place: slow corner WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $wns $tns $hold]

# Report the macro inputs
set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
foreach corner {slow fast} {
  set worst ""
  set earliest ""
  foreach pin $macro_inputs {
    set paths [find_timing_paths -to $pin -path_delay min -scenes $corner]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  puts [format "place: macro inputs at %s, worst hold slack %.3f ns, earliest arrival %.3f ns" $corner $worst $earliest]
}
report_design_area

# Save the placement
# Join the supply pins of the cells that the repairs added.
global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
