# Top ECO: port register clocks, and hold in shift

read_db $::env(TOP_BUILD)/final.odb
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]

# Time the three modes
# The earlier stages repair hold in func only, so scan paths that reach a
# register on a later branch of the tree can miss in shift. Each mode gets
# its scenes and the extracted wires ahead of its constraints, whose port
# budgets count from a reference register near the clock's mean arrival.
# That register is picked over every scene that has its clocks when the
# constraints are read. Shift is read first, so that its budgets come from
# its own scenes as in a session of its own. The budgets of func and mbist
# follow the read order, so this session uses those modes only to guard the
# repair, and the stage's report times each mode in a session of its own.
set modes {shift func mbist}
set_mode shift
foreach mode {func mbist} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
  }
}
read_nominal_parasitics $build/parasitics
foreach mode $modes {
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
}

# Sum up the repaired mode
proc report_shift {stage} {
  global reports
  foreach corner {slow fast} {
    puts [format "eco: shift %s %s hold %.3f ns, hold TNS %.3f ns, nominal wires" $corner $stage \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    report_checks -path_delay min -group_path_count 10 -scenes $corner \
      > $reports/7_eco_${stage}_shift_hold_$corner.rpt
  }
}
report_shift before

# Open the layout for the cells that this stage adds
remove_fillers
global_route -start_incremental

# Bring the early port registers of clk near the mean
# Sign-off holds the registers that an input port reaches, or that reach an
# output port, within 0.5 ns of the registers' mean clock arrival, taken
# halfway between the early and the late arrival, and the tree can leave a
# register of a short branch about that far ahead. Each one more than 0.35
# ns ahead gets one delay cell in front of its clock pin, sized to bring it
# to about 0.2 ns ahead, before the hold repair below sees it.
set_mode func
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn scan_mode scan_en}} {
    lappend port_inputs $port
  }
}
set port_clock_pins {}
proc note_port_register {pin} {
  if {$pin eq "NULL" || $pin eq ""} return
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {![llength $clock_pin] || [get_property $clock_pin is_register_clock] ne "1"} return
  set names [lmap object [get_property $clock_pin clocks] {get_property $object name}]
  if {[lsearch -exact $names clk] < 0} return
  set name [get_full_name $clock_pin]
  if {[lsearch -exact $::port_clock_pins $name] < 0} {
    lappend ::port_clock_pins $name
  }
}
foreach path [find_timing_paths -from $port_inputs -path_delay max -scenes func_slow \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  note_port_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes func_slow \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  note_port_register [get_property $path startpoint]
}
# The late arrival is taken at the slow corner, and the early one there is
# the late one under the 0.95 and 1.05 derates, so the middle lies at 0.952
# of the late arrival.
proc clock_middle {pin} {
  return [expr {[get_property $pin arrival_max_rise] * (1.0 + 0.95 / 1.05) / 2.0}]
}
set register_total 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] ne "1"} continue
  set names [lmap object [get_property $pin clocks] {get_property $object name}]
  if {[lsearch -exact $names clk] < 0} continue
  set register_total [expr {$register_total + [clock_middle $pin]}]
  incr register_count
}
set register_mean [expr {$register_total / $register_count}]
puts [format "eco: %d port registers of clk, %d registers of clk at %.3f ns on average" \
  [llength $port_clock_pins] $register_count $register_mean]
set micron [$block getDbUnitsPerMicron]
set added {}
set touched {}
foreach name $port_clock_pins {
  set ahead [expr {$register_mean - [clock_middle [get_pins $name]]}]
  if {$ahead <= 0.35} continue
  set cell ""
  foreach step {{sg13g2_dlygate4sd2_1 0.40} {sg13g2_dlygate4sd1_1 0.23} {sg13g2_buf_2 0.12}} {
    lassign $step master size
    if {$size <= $ahead - 0.2 + 0.01} {
      set cell $master
      break
    }
  }
  if {$cell eq ""} continue
  set load [get_pins $name]
  set net [[sta::sta_to_db_pin $load] getNet]
  set inst [[sta::sta_to_db_pin $load] getInst]
  lassign [$inst getLocation] x y
  set prefix eco_port_clock_[llength $added]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $prefix -net_name $prefix]
  set_dont_touch $buffer
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  lappend added $buffer_name
  lappend touched [$net getName]
  puts [format "eco: %s (%s) before %s, %.3f ns ahead of the registers' mean" $buffer_name $cell $name $ahead]
}

# List the ends under the hold margin at either corner
# The margin covers the corners' capacitance scaling, which this nominal
# extraction leaves out, and the spread to sign-off's extraction.
set hold_margin 0.1
proc hold_misses {margin} {
  set pins {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -slack_max $margin] {
      set pin [get_full_name [$path pin]]
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Give the setup slack of an end over every scene of the other modes
proc other_setup {pin} {
  set worst ""
  foreach mode {func mbist} {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -to $pin -path_delay max -scenes ${mode}_$corner] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# Pad each missing end with a delay cell beside it
# Only the shift scenes are searched. One cell goes in per round and end,
# and the next round is timed first, so that an end takes no more delay
# than it needs. The new nets are timed without wire until the route, which
# is close for a cell placed beside its load. An end whose setup slack in
# func or mbist is under the cell's slow delay and a margin of 0.5 ns keeps
# its miss, because the cell would move the miss into another mode; the
# margin covers those modes' read-order budgets.
set_mode shift
set delay_cell sg13g2_dlygate4sd1_1
set setup_guard [expr {0.23 + 0.5}]
set refused {}
for {set round 0} {$round < 4} {incr round} {
  set misses [lmap pin [hold_misses $hold_margin] {
    if {$pin in $refused} continue
    set pin
  }]
  if {![llength $misses]} break
  foreach pin $misses {
    set endpoint [get_pins -quiet $pin]
    if {$endpoint eq ""} {
      set endpoint [get_ports $pin]
    }
    set other [other_setup $endpoint]
    if {$other ne "" && $other < $setup_guard} {
      puts [format "eco: round %d, %s left, setup slack %.3f ns in func or mbist" $round $pin $other]
      lappend refused $pin
      continue
    }

    # An output port is padded ahead of the buffer that drives it
    set load $endpoint
    if {[get_pins -quiet $pin] eq ""} {
      set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $load] != 1} {
        puts "eco: round $round, $pin left, its driver has [llength $load] inputs"
        lappend refused $pin
        continue
      }
    }
    set net [[sta::sta_to_db_pin $load] getNet]
    set inst [[sta::sta_to_db_pin $load] getInst]
    lassign [$inst getLocation] x y
    set prefix eco_hold_[llength $added]

    # A load of the kept scan enable network is padded all the same. Its net
    # is opened for the insertion, and both nets are kept again after it.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $prefix -net_name $prefix]
    $net setDoNotTouch $kept
    if {$kept} {
      [[sta::sta_to_db_pin $load] getNet] setDoNotTouch 1
    }
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    lappend added $buffer_name
    lappend touched [$net getName]
    puts "eco: round $round, $buffer_name ($delay_cell) before $pin"
  }
}

# Repair the loads with the slow corner's share in hand
# Sign-off times the slow corner with 12% more capacitance than this nominal
# extraction, so a driver just under its cell's limit here can be over it
# there. The repair keeps that share of each limit in hand, and the cells it
# adds or resizes are legalized and routed with the delay cells.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -cap_margin 12
set removed [dict size $masters]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    incr removed -1
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
  } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    # The repair sizes a new buffer for the global route's wire, and the
    # detailed route can lengthen it: a size 1 buffer came out 2% over its
    # capacitance limit at sign-off's slow corner, so new buffers start at 4.
    $inst swapMaster $strong_buffer
  }
  lappend added $name
  puts "eco: load repair, $name now [[$inst getMaster] getName]"
}
if {$removed > 0} {
  error "eco: the load repair took out $removed cells, whose nets this stage does not route again"
}

foreach buffer_name $added {
  set inst [$block findInst $buffer_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $added] cells added or resized, [llength $touched] nets to route again: $touched"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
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

# Route the touched nets again
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $reports/7_eco_antennas.rpt]
puts "eco: $antennas antenna violations after the detailed route"

# Fill the rows again
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# Save the patched design
global_connect
write_db $build/7_eco.odb
write_def $build/7_eco.def
puts "eco: written to $build/7_eco.odb"

# Time the repaired mode again on extracted wires
read_nominal_parasitics $build/parasitics
report_shift after
