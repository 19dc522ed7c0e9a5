# Top clock trunk

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set trunk_cells {}

# Add one clock buffer at a place, driven by a net
# The output net takes a name of its own, because a parasitics file that
# names a net like an instance loses the net's wires at sign-off.
proc add_clock_buffer {name master x y input} {
  global block micron trunk_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_cells $inst
  return $output
}

# Lay a chain of buffers from a net to a place
# A repeater stands at most step um after the last, and the chain ends in a
# buffer at the far point.
proc add_clock_run {name input x0 y0 x1 y1 {step 600.0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set suffix [expr {$i == $count ? "" : "_$i"}]
    set net [add_clock_buffer $name$suffix $::trunk_cell $x $y $net]
  }
  return $net
}

# Find the trunk's row and the strip's width
# The trunk runs in the highest rows of the strip, under the partitions'
# pins, from the clock port at the west edge to the centre, and from there
# in a balanced tree of three levels to eight taps.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set core [$block getCoreArea]
set strip_left [ord::dbu_to_microns [$core xMin]]
set strip_right [ord::dbu_to_microns [$core xMax]]
set row_bottom [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set trunk_y [expr {$row_bottom - 12.0}]
set centre [expr {($strip_left + $strip_right) / 2}]
set tap_pitch [expr {($strip_right - $strip_left) / 8}]

# Gather the sinks of the clock port
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
}

# Run the trunk from the port to the centre
# Each buffer drives up to 900 um of the trunk, and each is a place that a
# partition's branch may start from.
set root [add_clock_buffer clock_root $trunk_cell [expr {$strip_left + 2.0}] $port_y $port_net]
set chain [list [list [expr {$strip_left + 2.0}] $root]]
set count [expr {int(ceil(($centre - $strip_left) / 900.0))}]
set centre_net $root
for {set i 1} {$i <= $count} {incr i} {
  set x [expr {$strip_left + 2.0 + ($centre - $strip_left - 2.0) * $i / $count}]
  set name [expr {$i == $count ? "clock_trunk" : "clock_trunk_$i"}]
  set centre_net [add_clock_buffer $name $trunk_cell $x $trunk_y $centre_net]
  lappend chain [list $x $centre_net]
}

# Split it into halves, quarters and eighths
set taps {}
foreach half {0 1} {
  set half_x [expr {$strip_left + (4 * $half + 2) * $tap_pitch}]
  set half_net [add_clock_buffer clock_trunk_h$half $trunk_cell $half_x $trunk_y $centre_net]
  foreach quarter {0 1} {
    set q [expr {2 * $half + $quarter}]
    set quarter_x [expr {$strip_left + (2 * $q + 1) * $tap_pitch}]
    set quarter_net [add_clock_buffer clock_trunk_q$q $trunk_cell $quarter_x $trunk_y $half_net]
    set quarter_nets($q) $quarter_net
    foreach eighth {0 1} {
      set e [expr {2 * $q + $eighth}]
      set tap_x [expr {$strip_left + ($e + 0.5) * $tap_pitch}]
      set tap_net [add_clock_buffer clock_tap$e $trunk_cell $tap_x $trunk_y $quarter_net]
      lappend taps [list $tap_x $tap_net]
    }
  }
}

# Feed each partition from the trunk
# A partition's own tree is about as deep as the top's taps and trees below
# the centre, so each branch starts at the last trunk buffer west of its pin
# and ends in a buffer under the pin. Its balance delay is added once the
# top's own trees are built.
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set iterm [[$block findInst $part] findITerm clk]
  set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set start [lindex $chain 0]
  foreach node $chain {
    if {[lindex $node 0] <= $pin_x} {
      set start $node
    }
  }
  lassign $start start_x start_net
  set net [add_clock_run clock_${part} $start_net $start_x $trunk_y $pin_x [expr {$row_bottom - 6.0}] 1200.0]
  $iterm disconnect
  $iterm connect $net
}

# Feed the APB clock multiplexer from the nearest quarter
# In scan_mode the APB registers take clk through the multiplexer, and its
# branch is balanced against the core's registers once their trees stand.
set apb_mux [$block findInst u_reset_ctrl.u_apb_clock_mux.u_cell]
set mux_pin [$apb_mux findITerm A1]
lassign [$apb_mux getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
set quarter [expr {min(3, max(0, int(($mux_x - $strip_left) / (2 * $tap_pitch))))}]
set apb_net [add_clock_buffer clock_apb $trunk_cell [expr {$mux_x + 10.0}] $mux_y $quarter_nets($quarter)]
$mux_pin disconnect
$mux_pin connect $apb_net

# Sort the clock gates by what they clock
# A gate whose output reaches an SRAM clock pin is an SRAM gate. The others
# clock register words and hang on the taps like the flops.
set sram_gates {}
set register_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set macro_loads 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
      incr macro_loads
    }
  }
  if {$macro_loads > 0} {
    lappend sram_gates $inst
  } else {
    lappend register_gates $inst
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates, [llength $register_gates] register clock gates"

# Feed the SRAM clock gates from the quarters
# On a tap's tree a gate would clock its SRAMs a gate and a branch after the
# registers. Each gate gets a branch of its own instead, which is balanced
# once the trees stand.
set gate_branches {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {$inst ni $sram_gates} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set quarter [expr {min(3, max(0, int(($x - $strip_left) / (2 * $tap_pitch))))}]
  set name clock_gate[llength $gate_branches]
  set net [add_clock_buffer $name $trunk_cell [expr {$x + 10.0}] $y $quarter_nets($quarter)]
  $iterm disconnect
  $iterm connect $net
  lappend gate_branches [list $name $inst]
}

# Hang the top's sinks on the nearest tap
# The register clock gates are sinks here too, and their outputs get trees
# of their own.
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [lindex $tap 1]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "htf_part" || $inst in $sram_gates || $inst eq $apb_mux} continue
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set e [expr {min(7, max(0, int(($x - $strip_left) / $tap_pitch)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $e]
}
puts "cts: trunk of [llength $trunk_cells] buffers, [llength $tap_nets] taps"
