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
# register gates sit on the taps' trees. Fanout is held to the Liberty limit
# of 8, and a skew bound keeps the builder from spending skew on setup, which
# the port budgets cannot follow.
set local_nets $tap_nets
lappend local_nets [[$apb_mux findITerm X] getNet]
lappend local_nets [[$block findBTerm pclk] getNet]

# Branch the small register gates by hand
# The tree builder gave a gate of 16 flops three levels of size-16 cells, and
# the branches behind the gates came to 75,000 um2. A gate of up to 16 flops
# drives its flops through one level of buffers instead, in clusters of at
# most eight and 150 um across, split along the wider side, each buffer at
# its cluster's centre. Larger gates keep trees from the builder, since a
# gate's weak output driving far clusters came up to 1.5 ns late, and so do
# the SRAM gates, whose clock pins need a sharper edge than the gate gives.
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc split_loads {loads {reach 150.0}} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && [ord::dbu_to_microns [expr {$span_x + $span_y}]] <= $reach} {
    return [list $loads]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set half [expr {$groups > 1 ? (($groups + 1) / 2) * 8 : ([llength $sorted] + 1) / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [split_loads [lrange $sorted $half end] $reach]]
}

# Hang a net's loads behind buffers in clusters of at most eight
# Each cluster's buffer stands at its centre, and the buffers are split
# again while they are more than eight. A cluster that spans over 40 um
# takes a size-8 buffer, since size 4 left 221 ps of slew at spread sample
# flops, against sign-off's 150 ps at the typical corner. Returns the
# buffers added.
proc branch_net {net prefix} {
  set block [ord::get_db_block]
  set added 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8 && $added > 0} break

    # Group by count alone once the buffers stand too far apart to share one,
    # since the pass would else repeat without end.
    set groups [split_loads $loads]
    if {$added > 0 && [llength $groups] >= [llength $loads]} {
      set groups [split_loads $loads 1e9]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend xs $x
        lappend ys $y
      }
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set master [[ord::get_db] findMaster [expr {$span > 40.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
      set name ${prefix}_$added
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend ::branch_cells $buffer
      set branch [odb::dbNet_create $block ${name}_out]
      $branch setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr added
    }
  }
  return $added
}

# Give the taps' sinks alike stages behind them
# The builder does not count the branches built by hand, so a flop hung on a
# tap beside the gates came a gate and a buffer before the gated flops. The
# flops that no gate clocks hang instead in clusters of eight behind two
# buffers, the first standing in for a gate, which brought the means of
# gated and other flops from 0.36 to 0.18 ns apart.
set gate_count 0
set branch_buffers 0
set branch_cells {}
set large_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *spare* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[lsearch -exact [lmap branch $gate_branches {lindex $branch 1}] $inst] >= 0} {
    lappend large_gates $net
    continue
  }
  if {[input_count $net] > 16} {
    lappend large_gates $net
    continue
  }
  incr branch_buffers [branch_net $net clock_gate_branch_$gate_count]
  incr gate_count
}
set plain_clusters 0
foreach tap_net $tap_nets {
  set flops {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend flops $iterm
    }
  }
  if {![llength $flops]} continue
  foreach group [split_loads $flops] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name clock_plain_$plain_clusters
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set stand_in [odb::dbInst_create $block $master $name]
    $stand_in setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $stand_in setPlacementStatus PLACED
    lappend branch_cells $stand_in
    set stage [odb::dbNet_create $block ${name}_out]
    $stage setSigType CLOCK
    [$stand_in findITerm A] connect $tap_net
    [$stand_in findITerm X] connect $stage
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $stage
    }
    incr branch_buffers [branch_net $stage ${name}_branch]
    incr plain_clusters
  }
}
foreach inst $branch_cells {
  $inst setDoNotTouch 1
}
puts "cts: $gate_count register gates and $plain_clusters clusters of other flops branched by hand with $branch_buffers buffers"
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $large_gates {$net getName}] \
  -sink_clustering_size 8 -max_skew 0.15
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

# Balance the SRAM clocks ahead of the registers
# Only the SRAM gates have branches of their own. A register gate clocks no
# macro pin to balance. Every read-data path starts at an SRAM's clock pin,
# and its address, data and enable pins have negative setup times and come
# from registers beside it, so each SRAM is clocked the planned skew ahead
# of the registers' mean. The top's registers spread by about 0.6 ns, and the
# stereo histograms' report registers came 0.3 ns before the mean, so the
# lead is 0.55 ns and not the partition's 0.35.
set sram_clock_skew 0.55
foreach branch $gate_branches {
  lassign $branch name gate
  set pins [gated_macro_pins $gate]
  set early [expr {$mean - $sram_clock_skew - [pins_mean $pins]}]
  set added [delay_clock_pin $name/A $early ${name}_balance]
  puts [format "cts: %d SRAM clock pins behind %s at %.3f ns with %.3f ns added, %.3f ns ahead of the registers" \
    [llength $pins] [$gate getName] [pins_mean $pins] $added [expr {$mean - [pins_mean $pins]}]]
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
