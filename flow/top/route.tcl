# Top routing

read_db $::env(TOP_BUILD)/4_cts.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow/stages.tcl
set reports $build/reports
file mkdir $reports

# Scale the corners' wire capacitance
# Sign-off extracts with 12% more capacitance at the slow corner and 12% less
# at the fast one, while the platform's values, which the global routes'
# estimates take, hold for both. The corners get the extraction's scales.
source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    foreach corner {slow fast} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * [dict get $::extraction_scales $corner]}]
    }
  }
}
close $channel

# Protect the nets across the partitions' edges
# The partition's abstract does not show which of its gates and diffusions
# a pin joins on which layer, so the top's wires to its pins can break the
# antenna rule in the GDS while the check here passes. Each partition input
# gets a diode beside its pin, and each top gate that a partition output
# drives gets one beside it. The reset trees' nets are kept from repair, and
# take their diodes all the same. A tied input's net is kept too, because the
# repair gives a tie cell with a second load a tie of its own, and the first
# tie would then drive the diode alone.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set micron [$block getDbUnitsPerMicron]
proc add_diode {name net x y} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}
set input_diodes 0
set gate_diodes 0
set kept_ties 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $part]
  set row_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [string map {[ _ ] _} [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set x [lindex [$iterm getAvgXY] 1]
      add_diode ${part}_${pin}_diode $net $x [expr {$row_bottom - round(4 * $micron)}]
      incr input_diodes
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr kept_ties
      }
      continue
    }
    set index 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} continue
      if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [[$load getInst] getLocation] x y
      add_diode ${part}_${pin}_load_diode_$index $net $x $y
      incr index
      incr gate_diodes
    }
  }
}
puts "route: $input_diodes diodes at partition inputs, $gate_diodes at gates that partitions drive, $kept_ties tied inputs kept"
global_connect
detailed_placement
check_placement

# Route globally
# Signals use Metal2 to Metal5 and stay in the strip, because the
# partitions' abstracts block those layers over their whole area. Metal2
# and Metal3 keep the most room in hand, as in the partition. At 0.3 on
# Metal3 the route after repair left one edge a track over.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_top_stage groute

# Repair timing on the global routes
# The design is routed anew afterwards, as in the partition. The margin
# covers the spread from the global routes' estimate to the extracted wires.
repair_timing -setup -setup_margin 0.5
repair_hold 0.25

# Buffer the macros' BIST enables beside their macros
# One gate drives BIST_EN of both hit-buffer banks, 600 um apart, and one
# the four BIST_EN pins of the stereo histograms. The macros' 1 ns input
# slew limit binds, and the repairs pass over these nets, whose value the
# mode's case analysis fixes, so each gets a strong buffer at the centre of
# its macro pins.
set enable_nets {}
foreach pin [get_pins *u_macro/*_BIST_EN] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[lsearch -exact $enable_nets $net] < 0} {
    lappend enable_nets $net
  }
}
set enable_index 0
foreach net_name $enable_nets {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![string match *u_macro/*_BIST_EN [get_full_name $pin]]} {
      continue
    }
    lappend loads $pin
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set location [list [expr {$sum_x / double($count) / $micron}] [expr {$sum_y / double($count) / $micron - 10.0}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
    -buffer_name macro_bist_enable_$enable_index -net_name macro_bist_enable_$enable_index]
  set_dont_touch $buffer
  puts "route: $count macro BIST enables of $net_name buffered at $location"
  incr enable_index
}
detailed_placement
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_top_stage grepair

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

# Repair the last setup misses on the extracted wires
# The repair on the global routes leaves some drivers too weak for the wires
# that the detailed route gives them, most of them on the long read paths
# into the APB read data. The extracted wires are timed in func, the misses
# are repaired by resizing and buffering, and only the cells that the repair
# adds or resizes are legalized and their nets routed again. The margin of
# 0.2 ns holds the setup target of 0.1 ns at sign-off, since with slack given
# back for area a margin of 0.1 ns left +0.078 ns.
read_extracted_parasitics $build/parasitics
report_top_stage detailed
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning
set changed {}
set removed [dict size $masters]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    incr removed -1
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
  }
  lappend changed $name
}
if {$removed > 0} {
  error "route: the setup repair took out $removed cells, whose nets this stage does not route again"
}
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
puts "route: setup repair changed [llength $changed] cells and [llength $touched] nets"

# Legalize the changed cells alone and route their nets again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
puts "route: $antennas antenna violations after the setup repair's route"

# Repair the antennas that the detailed route left
# A long wire from an input port can break the rule only once it is routed
# in detail. The ports' nets are kept from other repairs, so they are opened
# for this one, which puts a diode beside the gate, and kept again after it.
# The router then wires the changes, and only the new diodes are legalized.
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set opened {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      $net setDoNotTouch 0
      lappend opened $net
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  foreach net $opened {
    $net setDoNotTouch 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement
  detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
  puts "route: $antennas antenna violations after antenna repair round $round"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# Save the routed design
# The DEF is written before extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
puts "route: written to $build/final.odb"

# Report timing on extracted wires
read_extracted_parasitics $build/parasitics
report_clock_skew -include_internal_latency -scenes slow > $reports/5_route_skew.rpt
report_clock_skew -include_internal_latency -scenes fast >> $reports/5_route_skew.rpt
report_top_stage route
