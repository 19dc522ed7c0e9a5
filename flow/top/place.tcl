# Top placement

read_db $::env(TOP_BUILD)/2_2_pdn.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
read_sdc $::env(TOP_SDC)

# Swap the top's flops for scan flops as the partition does
# The swap replaces each flop, which drops the constraints' exceptions and
# case analysis on it, among them the sampled index's two-cycle paths, so
# the constraints are read again.
source $flow/../part/scan_swap.tcl
global_connect
read_sdc $::env(TOP_SDC)

# Hold the broadcast launch registers at the centre of the strip
# The registers that drive the partitions' bc_* and prm_* pins, and the core
# reset synchronizer whose output the partitions take as rst_n, stay in a box
# above the hit-buffer banks and under the partition row, about the same
# distance from the pins of u_part0 and of u_part3.
set block [ord::get_db_block]
set launch {}
foreach iterm [[$block findInst u_part0] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match bc_* $pin] && ![string match prm_* $pin]} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] findITerm CLK] ne "NULL"} {
      lappend launch [$other getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_reset_ctrl.u_core_reset_sync.* [$inst getName]]} {
    lappend launch $inst
  }
}
set centre [expr {([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2}]
set row_bottom [[[$block findInst u_part0] getBBox] yMin]
set micron [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block broadcast_launch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - 150 * $micron}] [expr {$row_bottom - 150 * $micron}] \
  [expr {$centre + 150 * $micron}] [expr {$row_bottom - 5 * $micron}]
set group [odb::dbGroup_create $region broadcast_launch]
foreach inst $launch {
  $group addInst $inst
}
puts "place: [llength $launch] broadcast launch and reset registers held at the strip centre"

# Give each reset one net for its tree
# A reset's registers and partition pins hang on one net behind a root
# buffer, and the net is kept through placement, whose timing-driven repair
# would else build a chain on it. The tree is built once the sinks stand.
# Until then the root buffers pass no timing, because an unbuffered net of
# 7,000 sinks shows the placer a recovery miss of over 100 ns, and its
# timing weights would follow that miss alone.
source $flow/reset_tree.tcl
set reset_trees [list [reset_root u_reset_ctrl.u_core_reset_sync core_reset] \
  [reset_root u_reset_ctrl.u_apb_reset_sync apb_reset]]
set reset_roots {}
foreach net $reset_trees {
  set root [[$net getFirstOutput] getInst]
  $net setDoNotTouch 1
  $root setDoNotTouch 1
  lappend reset_roots [$root getName]
}
set_disable_timing [get_cells $reset_roots]

# Give scan_en one net for its tree
# Every reader of scan_en hangs on one net behind the port buffer, which
# stands fixed beside the port until the chains are stitched. The net is kept
# through placement for the same reason as the resets' nets.
set scan_port [$block findBTerm scan_en]
set scan_port_net [$scan_port getNet]
set scan_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_en_port_buffer]
set scan_tree [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_tree
  }
}
[$scan_root findITerm A] connect $scan_port_net
[$scan_root findITerm X] connect $scan_tree
set port_box [[lindex [$scan_port getBPins] 0] getBBox]
$scan_root setLocation [expr {max([$port_box xMin], [[$block getCoreArea] xMin])}] [$port_box yMin]
$scan_root setPlacementStatus FIRM
$scan_root setDoNotTouch 1
$scan_tree setDoNotTouch 1
puts "place: [input_loads $scan_tree] scan_en sinks behind [$scan_root getName]"

# Set the routing layers
# Metal1 holds the rails and the cells' pins, and Metal5 is the highest
# signal layer, as in the partitions.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Give slack beyond the target back for area
# Timing-driven placement and the setup repairs otherwise keep every path
# as fast as they made it. With slack given back, a trial round came out
# 15,000 um2 smaller and 0.11 ns faster after the ECO.
set_opt_config -spend_slack 1

# Place the cells once
global_placement -timing_driven -density 0.6

# Stitch the scan chains by location
source $flow/scan_stitch.tcl
global_placement -incremental -density 0.6

# Insert the spare sites
# They stand among the globally placed cells until detailed placement
# legalizes them with the rest, and they stay off the scan chains.
source $flow/spares.tcl

# Build the reset trees
# The tree builder takes the resets as it takes clocks: balanced, with at most
# eight sinks a leaf, as the fanout limit asks. Leaves aim at a slew of 0.2 ns
# at the slow corner, because a reset pin needs no sharper edge, and the clocks
# stay ideal until their own tree is built.
foreach net $reset_trees {
  $net setDoNotTouch 0
}
clock_tree_synthesis -clk_nets [lmap net $reset_trees {$net getName}] \
  -sink_clustering_size 8 -max_slew 0.2 -apply_ndr none
unset_propagated_clock [all_clocks]
unset_disable_timing [get_cells $reset_roots]
foreach net $reset_trees {
  set split [reset_split $net]
  if {$split} {
    puts "place: [$net getName] tree, $split buffers added under nets of more than eight loads"
  }
}
foreach net $reset_trees {
  set levels [reset_keep $net]
  puts "place: [$net getName] tree, cells by level: $levels"
}

# Build the scan enable tree
# scan_en is timed only in shift, where its 20 ns budget leaves it over 10 ns
# of setup, and a slower edge at SCE costs the flops under 0.5 ns of setup
# and shortens their hold. The leaves therefore aim at 1.25 ns at the slow
# corner, half the Liberty limit, which leaves room for extraction and
# detours. Clusters of eight sinks keep them near 0.6 ns all the same. The
# levels above the leaves take size 2 or more, with a repeater at most every
# 900 um, because size 1 strung the trunk from the west-edge port into a
# chain of 16 or more, and a trunk without repeaters reached a slew of
# 2.0 ns. Buffers alone keep every net at scan_en's polarity, as the stitch's
# search for the gates' test enables expects. The nets are kept from later
# repairs, and the cells stay free for the load repairs to resize.
$scan_root setPlacementStatus PLACED
$scan_tree setDoNotTouch 0
clock_tree_synthesis -clk_nets [$scan_tree getName] -sink_clustering_size 8 -max_slew 1.25 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_1 \
  -distance_between_buffers 900 -no_inverters -no_timing -apply_ndr none
unset_propagated_clock [all_clocks]
set split [reset_split $scan_tree]
set levels [reset_keep $scan_tree 1]
puts "place: scan_en tree, $split buffers added under nets of more than eight loads, cells by level: $levels"

# Buffer the ports
# scan_mode is held by case analysis in this mode, so the port buffering
# passes it over and it gets its buffer here. scan_en has its own already.
buffer_ports
set net [[$block findBTerm scan_mode] getNet]
insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# Buffer the partitions' outputs beside their pins
# A partition output drives the strip through its view's weak output stage.
# The repairs, which go by estimated wires, left some BIST status outputs on
# long nets driven by the pin alone, where the pin's own delay grew from 2.3
# to 3.2 ns. Each output that drives a load gets a buffer under its pin, kept
# from later repairs.
set part_buffers 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "htf_part"} continue
  set part_bottom [[$part getBBox] yMin]
  foreach iterm [$part getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2} continue
    set x [lindex [$iterm getAvgXY] 1]
    set name [string map {[ _ ] _} "[$part getName]_[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
      -location [list [expr {double($x) / $micron}] [expr {double($part_bottom) / $micron - 8.0}]] \
      -buffer_name ${name}_out -net_name ${name}_out]
    set_dont_touch $buffer
    incr part_buffers
  }
}
puts "place: $part_buffers partition outputs buffered beside their pins"

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -case_ports

# Repair setup
repair_timing -setup
detailed_placement
spare_hold_places

# Pad the SRAM inputs for hold
# Every address, data and enable pin of the top's macros, functional and
# BIST, needs 0.85 ns of hold at the slow corner with sharp clock edges and
# about 1.0 ns behind a gated macro clock. Until the tree exists the clock is
# ideal, so a clock slew of 0.15 ns stands in for the gated macro clock, and
# hold is repaired with 0.1 ns to spare. Register-to-register paths meet hold
# by their clock-to-output delay under ideal clocks, so only the macro inputs
# take delay cells here.
estimate_parasitics -placement
set_clock_transition 0.15 [get_clocks clk]
repair_timing -hold -hold_margin 0.1
set_clock_transition 0.0 [get_clocks clk]
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 30 -fields {fanout capacitance slew} > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 > $reports/place_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "place: slow corner WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $wns $tns $hold]
report_design_area

# Save the placement
# Join the supply pins of the cells that the repairs added.
global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
puts "place: written to $build/3_place.odb"
