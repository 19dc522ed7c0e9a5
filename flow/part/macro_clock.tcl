# Early macro clocks
# Sourced after the tree is built. Every read-data path starts at a lane
# macro's clock pin, and the macro's address, data and enable pins have
# negative setup times and are driven by flops beside it. So both macro
# clock gates take clk from a buffer at the clk port, and the registers'
# tree starts behind a few buffers more, until the macro pins' mean leads
# the registers' mean by the planned skew. The gates keep the branches that
# the builder gave them. Scan segments and port registers stay on the
# registers' tree, so they keep one arrival and the ports' spread.

set macro_clock_skew 0.35
set macro_clock_gates {u_ram_clock_gate.u_cell u_bist_clock_gate.u_cell}

proc macro_clock_stop {message} {
  puts "macro clock: FAIL, $message"
  exit 1
}

set block [ord::get_db_block]
set clock_bterm [$block findBTerm clk]
if {$clock_bterm eq "NULL"} {
  macro_clock_stop "no clk port"
}
set port_net [$clock_bterm getNet]
lassign [$clock_bterm getFirstPinLocation] found port_x port_y
if {!$found} {
  macro_clock_stop "the clk port has no placed pin"
}

# Find the registers' tree root
# The port drives the tree's first cell alone.
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  macro_clock_stop "the clk port drives [llength $roots] pins, expected the tree's root alone"
}
set root_iterm [lindex $roots 0]
set root_pin "[[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]"

# Feed both gates from a buffer at the clk port
set core [$block getCoreArea]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] macro_clock_root]
$root setLocation [expr {max([$core xMin], min([$core xMax] - 10000, $port_x))}] \
  [expr {max([$core yMin], min([$core yMax] - 10000, $port_y))}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block macro_clock]
$root_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
set macro_pins {}
foreach name $macro_clock_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    macro_clock_stop "no clock gate $name"
  }
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $root_net
  set pins [gated_macro_pins $gate]
  if {[llength $pins] != 6} {
    macro_clock_stop "$name clocks [llength $pins] macro pins, expected 6"
  }
  set macro_pins [concat $macro_pins $pins]
}
detailed_placement
estimate_parasitics -placement

# Delay the registers' tree to the planned skew
# Size-8 buffers go ahead of the root one at a time, each timed before the
# next, so that the root keeps a sharp edge.
set lead [expr {[register_mean clk] - [pins_mean $macro_pins]}]
set added 0
while {$lead < $macro_clock_skew - 0.05 && $added < 6} {
  set inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $root_pin] \
    -buffer_name clock_root_delay_$added -net_name clock_root_delay_$added]
  set_dont_touch $inst
  incr added
  estimate_parasitics -placement
  set lead [expr {[register_mean clk] - [pins_mean $macro_pins]}]
}
detailed_placement
estimate_parasitics -placement
puts [format "macro clock: %d buffers ahead of the registers' tree, macro pins at %.3f ns, registers at %.3f ns, lead %.3f ns (planned %.2f)" \
  $added [pins_mean $macro_pins] [register_mean clk] [expr {[register_mean clk] - [pins_mean $macro_pins]}] $macro_clock_skew]
if {[register_mean clk] - [pins_mean $macro_pins] < $macro_clock_skew - 0.1} {
  macro_clock_stop "the macro pins lead the registers by less than the planned skew"
}
