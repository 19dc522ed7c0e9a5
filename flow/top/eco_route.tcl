# Metal-only change: routing of the changed nets

# Read the edited layout
# The scratch session reads the edit as DEF, since a session from the
# database keeps no copy of a net's old wires once it is made special.
set eco $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco/1_edit.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc say {message} {
  puts "eco route: $message"
}

# Read the changed nets
set channel [open $eco/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel
say "[dict size $changed] changed nets to route"

# Hold every other net
# Each held net becomes special, its wires and vias turned into special
# boxes of the same shape, so that the router takes them as fixed and moves
# none of them to make way. The boxes carry a shape type, so that the router
# reads their ends as drawn.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
say "$held nets held as special wiring, $boxes boxes"

# Check that only the changed nets are left to route
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open
  }
}
if {$open != [dict size $changed]} {
  puts "eco route: FAIL, $open nets left to route, [dict size $changed] changed"
  exit 1
}

# Route the changed nets
# Long nets climb to the upper layers, so that the wire that a gate sees
# while the lower layers are etched stays short. Antennas are cured with
# metal bridges alone, since no diode can be added.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose
detailed_route -output_drc $eco/2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -bridge_antennas -no_timing -verbose 1
set antennas [check_antennas -report_file $eco/2_route_antennas.rpt]
say "$antennas antenna violations on the changed nets"
set channel [open $eco/2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
say "$violations routing violations left"
if {$violations > 0 || $antennas > 0} {
  puts "eco route: FAIL, $violations routing and $antennas antenna violations"
  exit 1
}

# Write the routed nets
write_def $eco/2_route.def
say "routes written to $eco/2_route.def"
