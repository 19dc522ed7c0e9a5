# Top clock tree

read_db $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
read_sdc $::env(TOP_SDC)
source $flow/stages.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clear the rails and rows beside the blocks
source $flow/rails.tcl
detailed_placement

# Lay the trunk and hang the sinks on its taps
source $flow/clock_trunk.tcl
detailed_placement

# Build the local trees under the taps
# The SRAM clock pins stay behind their clock gates, whose outputs get
# branches of their own, as does the APB clock behind its multiplexer. The
# register gates sit on the taps' trees, and each output net, listed here,
# gets a tree of its own, since the builder leaves an unlisted net behind a
# gate unbuffered. Fanout is held to the Liberty limit of 8, and a skew bound
# keeps the builder from spending skew on setup, which the port budgets
# cannot follow.
set local_nets $tap_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend local_nets [[$inst findITerm GCLK] getNet]
}
lappend local_nets [[$apb_mux findITerm X] getNet]
lappend local_nets [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [lmap net $local_nets {$net getName}] \
  -sink_clustering_size 8 -max_skew 0.15

# Hold every clock driver to the fanout limit
# The builder clusters the leaves by eight, but a tap can still drive more
# branches than that. The branches beyond the first seven from the west go
# behind one more buffer of the driver's kind, at their centre.
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer_cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $buffer_cell]} {
    set buffer_cell sg13g2_buf_8
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
      }
    }
    if {[llength $loads] <= 8} break
    set moved [lrange [lsort -real -index 0 $loads] 7 end]
    set moved_iterms {}
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y iterm
      lappend moved_iterms $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[sta::sta_to_db_pin $pin] in $moved_iterms} {
        lappend pins $pin
      }
    }
    set count [llength $moved]
    if {[llength $pins] != $count} {
      error "cts: found [llength $pins] of the $count loads of [$net getName] to move"
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name clock_split_$split_index -net_name clock_split_$split_index
    puts "cts: [llength $loads] loads of [$net getName], $count of them moved behind clock_split_$split_index"
    incr split_index
  }
}
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Balance the partitions early by their own insertion delay
# Each partition's pin must see clk its insertion delay ahead of the top's
# registers, so that flat timing meets one clock. Where a partition comes
# too late from the centre, the top's half-trunks wait instead.
set mean [register_mean clk]
set late 0.0
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set pin $part/clk
  set inside [partition_insertion $::env(TOP_PART_LIB) [get_property [get_pins $pin] slew_max_rise]]
  set late [expr {max($late, [clock_arrival $pin] + $inside - $mean)}]
}
if {$late > 0.04} {
  foreach half {0 1} {
    set added [delay_clock_pin clock_trunk_h$half/A $late clock_wait_h$half]
    puts [format "cts: half trunk %d waits %.3f ns for the partitions" $half $added]
  }
  set mean [register_mean clk]
}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set pin $part/clk
  set inside [partition_insertion $::env(TOP_PART_LIB) [get_property [get_pins $pin] slew_max_rise]]
  set early [expr {$mean - $inside - [clock_arrival $pin]}]
  set added [delay_clock_pin clock_${part}/A $early clock_balance_$part]
  puts [format "cts: %s pin at %.3f ns with %.3f ns added, insertion %.3f ns, registers at %.3f ns" \
    $part [clock_arrival $pin] $added $inside $mean]
}

# Balance the SRAM clocks against the registers
# Only the SRAM gates have branches of their own. A register gate clocks no
# macro pin to balance.
foreach branch $gate_branches {
  lassign $branch name gate
  set pins [gated_macro_pins $gate]
  set early [expr {$mean - [pins_mean $pins]}]
  set added [delay_clock_pin $name/A $early ${name}_balance]
  puts [format "cts: %d SRAM clock pins behind %s at %.3f ns with %.3f ns added" \
    [llength $pins] [$gate getName] [pins_mean $pins] $added]
}

# Balance the APB clock against clk in scan_mode
# In functional mode the multiplexer passes pclk, so the APB registers'
# arrival through its clk input is the arrival at that input plus the
# multiplexer and the tree below it, as pclk sees them.
proc apb_scan_mean {mux} {
  set below [expr {[register_mean pclk] - [clock_arrival $mux/A0]}]
  return [expr {[clock_arrival $mux/A1] + $below}]
}
set mux u_reset_ctrl.u_apb_clock_mux.u_cell
set early [expr {$mean - [apb_scan_mean $mux]}]
set added [delay_clock_pin clock_apb/A $early clock_balance_apb]
puts [format "cts: APB registers in scan_mode at %.3f ns with %.3f ns added, core registers at %.3f ns" \
  [apb_scan_mean $mux] $added $mean]
detailed_placement

# Keep the trunk from later repairs
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

# Read the constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which
# the balance moved.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -include_internal_latency -scenes slow
report_top_stage tree

# Repair setup
repair_timing -setup -setup_margin 0.3
detailed_placement

# Pad the macro inputs for hold
# The tree gives the real clock slew now, in place of the stand-in slew of
# placement.
estimate_parasitics -placement
repair_hold 0.3

# Buffer the input ports again
# Setup repair took out some of the port buffers of placement.
buffer_input_ports
detailed_placement
check_placement

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -include_internal_latency -scenes slow > $build/reports/4_cts_skew.rpt
report_clock_skew -include_internal_latency -scenes fast >> $build/reports/4_cts_skew.rpt
report_top_stage cts

# Save the tree
global_connect
write_db $build/4_cts.odb
write_def $build/4_cts.def
puts "cts: written to $build/4_cts.odb"
