# Top placement

read_db $::env(TOP_BUILD)/2_2_pdn.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
read_sdc $::env(TOP_SDC)

# Swap the top's flops for scan flops as the partition does
source $flow/../part/scan_swap.tcl
global_connect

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

# Set the routing layers
# Metal1 holds the rails and the cells' pins, and Metal5 is the highest
# signal layer, as in the partitions.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place the cells once
global_placement -timing_driven -density 0.6

# Stitch the scan chains by location
source $flow/scan_stitch.tcl
global_placement -incremental -density 0.6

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

# Buffer the ports
# scan_mode and scan_en are held by case analysis in this mode, so the port
# buffering passes them over and they get their buffer one by one.
buffer_ports
foreach name {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Keep the scan enable's network from the repairs
# Timing-driven placement has buffered scan_en to every scan flop and the
# test enable of every clock gate. In this mode scan_en is left free with the
# data buses' budget, so the setup and hold repairs would chain buffers on it
# that shift mode, with its 20 ns budget, then misses by several ns. The
# network's nets are kept as placement built them, split where a net drives
# more than eight loads, with no cell smaller than size 2, and its cells may
# still be resized.
set scan_port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_tree NULL
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_tree [output_net [$iterm getInst]]
  }
}
set split [reset_split $scan_tree]
set upsized [reset_upsize $scan_tree]
set levels [reset_keep $scan_tree 1]
puts "place: scan_en network, $split split buffers, $upsized smallest cells upsized, cells by level: $levels"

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
# scan_en reaches every flop of the top, and its tree is built here too.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup
repair_timing -setup
detailed_placement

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
