# Floorplan and scan check

# Read the layout
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
puts "check floorplan: $level in $::env(CHECK_DB)"

# Print a figure and count a miss
proc judge {passed text} {
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  MISS  $text"
    incr ::misses
  }
}

# Convert database units to microns
proc microns {value} {
  return [expr {double($value) / $::units}]
}

# Follow a scan chain back from its output port
# Every net has one driver, so the chain is read from the scan output back
# through buffers and inverters, from each flop's Q to its scan data pin, and
# through a hardened block from its scan_out to its scan_in of the same
# index, until an input port drives it. It returns the flops, the blocks
# passed in chain order and the input port, or a fault.
proc follow_chain {block end} {
  set net [[$block findBTerm $end] getNet]
  set flops 0
  set passed {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $passed "" "open net"]
    }
    if {[dict exists $seen [$net getName]]} {
      return [list $flops $passed "" "loop at [$net getName]"]
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list $flops $passed [$term getName] ""]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list $flops $passed "" "no driver on [$net getName]"]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
      set next [$inst findITerm SCD]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      set passed [linsert $passed 0 "[$inst getName]/$pin"]
      set next [$inst findITerm "scan_in\[$index\]"]
    } else {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1 || [$inst findITerm CLK] ne "NULL"} {
        return [list $flops $passed "" "[$inst getName] ([[$inst getMaster] getName]) in the chain"]
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
}

# Name the ports of a bus, LSB first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Count the spare flops on a chain
# A spare flop keeps its scan input tied, so that no chain passes it.
proc chained_spares {flops} {
  set chained 0
  foreach inst $flops {
    set net [[$inst findITerm SCD] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr chained
    }
  }
  return $chained
}

# Collect the macros and the scan flops
# A spare flop that a metal-only change has used (CHECK_USED_SPARES names a
# file of such cells) joins a chain and counts with the scan flops.
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set channel [open $::env(CHECK_USED_SPARES)]
  set used_spares [split [string trim [read $channel]] "\n"]
  close $channel
  puts "  note  [llength $used_spares] spare cells used by a metal-only change, from $::env(CHECK_USED_SPARES)"
}
set cells_area 0.0
set macros {}
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cells_area [expr {$cells_area + $area}]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    if {[string match *spare* [$inst getName]] && [$inst getName] ni $used_spares} {
      lappend spare_flops $inst
    } else {
      incr scan_flops
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "htf_part"} {
  puts "partition utilization"

  # Check the utilization
  # The target is 52% of the core, within a point, at the routed cell area.
  # On an earlier database the cells are scaled by the growth that the tree,
  # repair and routing added in the last full run (CHECK_GROWTH, 1.0 once
  # routed).
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set growth 1.05
  if {[info exists ::env(CHECK_GROWTH)]} {
    set growth $::env(CHECK_GROWTH)
  }
  set utilization [expr {100.0 * ($cells_area + $macro_area) / $core_area}]
  set projected [expr {100.0 * ($cells_area * $growth + $macro_area) / $core_area}]
  puts [format "  core %.1f x %.1f um, %.0f um2; cells %.0f um2, macros %.0f um2" \
    [microns [$core dx]] [microns [$core dy]] $core_area $cells_area $macro_area]
  puts [format "  utilization %.2f%% as placed" $utilization]
  judge [expr {abs($projected - 52.0) <= 1.0}] \
    [format "utilization with cells x %.2f %.2f%%, within 51%% to 53%%" $growth $projected]

  # Check the pins
  puts "partition pins"
  set off_south {}
  set off_layer {}
  set pins 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pins
    set box [$term getBBox]
    if {[$box yMin] != [$die yMin]} {
      lappend off_south [$term getName]
    }
    foreach bpin [$term getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 5} {
          lappend off_layer [$term getName]
        }
      }
    }
  }
  judge [expr {[llength $off_south] == 0}] "$pins signal pins, [llength $off_south] off the south edge [lrange $off_south 0 4]"
  judge [expr {[llength $off_layer] == 0}] "[llength $off_layer] signal pins above Metal5 [lrange $off_layer 0 4]"

  # Check the lane macros
  puts "partition macros"
  set columns {}
  foreach inst $macros {
    set orient [$inst getOrient]
    judge [expr {$orient eq "R0"}] "[$inst getName] at ([microns [lindex [$inst getLocation] 0]], [microns [lindex [$inst getLocation] 1]]) $orient"
    if {[lindex [$inst getLocation] 0] ni $columns} {
      lappend columns [lindex [$inst getLocation] 0]
    }
  }
  judge [expr {[llength $macros] >= 2 && [llength $macros] <= 4}] "[llength $macros] lane macros, 2 to 4"
  judge [expr {[llength $columns] == 1}] "lane macros in [llength $columns] column"

  # Check the scan segments
  puts "partition scan"
  set lengths {}
  set chained 0
  for {set index 0} {$index < 4} {incr index} {
    lassign [follow_chain $block "scan_out\[$index\]"] flops passed start fault
    judge [expr {$fault eq "" && $start eq "scan_in\[$index\]"}] \
      "segment $index: $flops flops to scan_out\[$index\] from [expr {$start eq "" ? $fault : $start}]"
    lappend lengths $flops
    incr chained $flops
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 2}] "segments differ by $spread flops, at most 2"
  judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a segment"
  judge [expr {[chained_spares $spare_flops] == 0}] "[chained_spares $spare_flops] of [llength $spare_flops] spare flops off a tie"
  judge [expr {[$block findBTerm "scan_in\[4\]"] eq "NULL"}] "4 segments"
  set signal_top Metal5
  set supply_top TopMetal1
} else {
  # Check the partitions and channels
  puts "top partitions and channels"
  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "htf_part"} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set rows {}
  foreach part $partitions {
    set orient [$part getOrient]
    judge [expr {$orient eq "R0"}] "[$part getName] at ([microns [[$part getBBox] xMin]], [microns [[$part getBBox] yMin]]) $orient"
    if {[[$part getBBox] yMin] ni $rows} {
      lappend rows [[$part getBBox] yMin]
    }
  }
  judge [expr {[llength $rows] == 1}] "partitions in [llength $rows] row"
  judge [expr {[[lindex $partitions 0] getName] eq "u_part0"}] "[[lindex $partitions 0] getName] at the west end"
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set x1 [[$west getBBox] xMax]
    set x2 [[$east getBBox] xMin]
    set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set y2 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set width [microns [expr {$x2 - $x1}]]
    judge [expr {$width > 0 && $width <= 40.0}] [format "channel %s to %s %.2f um wide, at most 40 um" [$west getName] [$east getName] $width]
    set covered 0
    foreach box $blockages {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set covered 1
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        incr intruders
      }
    }
    judge [expr {$covered}] "channel [$west getName] to [$east getName] under a placement blockage"
    judge [expr {$intruders == 0}] "channel [$west getName] to [$east getName] holds $intruders cells"
  }

  # Check the banks
  # A bank's pins face north when its signal pins lie in its upper half.
  puts "top macros"
  foreach inst $srams {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] + [$pin_box yMax] > 2 * $middle} {
        incr north
      } else {
        incr south
      }
    }
    set facing [expr {$north > $south ? "north" : "south"}]
    set text "[$inst getName] [[$inst getMaster] getName] [$inst getOrient], pins facing $facing"
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
      judge [expr {$facing eq "north"}] $text
    } else {
      puts "  note  $text"
    }
  }

  # Check the pins
  # The south edge holds the three buses in the link block's order, each LSB
  # first with its handshake at the east end. All other ports are west.
  puts "top pins"
  set south_order [concat \
    [bus_bits cand_data 64] cand_valid cand_ready \
    [bus_bits hit_data 32] hit_valid hit_ready \
    [bus_bits seed_data 64] seed_valid seed_ready]
  set previous ""
  set out_of_order {}
  set off_south {}
  foreach name $south_order {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      lappend off_south "$name (missing)"
      continue
    }
    set box [$term getBBox]
    if {[$box yMin] != [$die yMin]} {
      lappend off_south $name
    }
    if {$previous ne "" && [$box xMin] <= $previous} {
      lappend out_of_order $name
    }
    set previous [$box xMin]
  }
  judge [expr {[llength $off_south] == 0}] "[llength $south_order] bus pins, [llength $off_south] off the south edge [lrange $off_south 0 4]"
  judge [expr {[llength $out_of_order] == 0}] "[llength $out_of_order] bus pins out of order west to east [lrange $out_of_order 0 4]"
  set die_width [$die dx]
  foreach {bus first last third} {candidates cand_data[0] cand_ready 0 hits hit_data[0] hit_ready 1 seeds seed_data[0] seed_ready 2} {
    set west [[[$block findBTerm $first] getBBox] xMin]
    set east [[[$block findBTerm $last] getBBox] xMax]
    set inside [expr {$west >= $third * $die_width / 3 && $east <= ($third + 1) * $die_width / 3}]
    judge $inside [format "%s from %.1f to %.1f um, in third %d" $bus [microns $west] [microns $east] [expr {$third + 1}]]
  }
  set off_west {}
  set west_pins 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] in $south_order} continue
    incr west_pins
    if {[[$term getBBox] xMin] != [$die xMin]} {
      lappend off_west [$term getName]
    }
  }
  judge [expr {[llength $off_west] == 0}] "$west_pins other pins, [llength $off_west] off the west edge [lrange $off_west 0 4]"

  # Check the scan chains
  # Chain i runs through top segment i and segment (i mod 4) of partition
  # (i div 4), which the partition's own check holds to two flops.
  puts "top scan"
  set lengths {}
  set chained 0
  for {set index 0} {$index < 16} {incr index} {
    lassign [follow_chain $block "scan_out\[$index\]"] flops passed start fault
    set expected [list "u_part[expr {$index / 4}]/scan_out\[[expr {$index % 4}]\]"]
    judge [expr {$fault eq "" && $start eq "scan_in\[$index\]" && $passed eq $expected}] \
      "chain $index: $flops top flops, through $passed, from [expr {$start eq "" ? $fault : $start}]"
    lappend lengths $flops
    incr chained $flops
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 2}] "top segments differ by $spread flops, at most 2"
  judge [expr {[$block findBTerm "scan_in\[16\]"] eq "NULL"}] "16 chains"
  judge [expr {$chained == $scan_flops}] "$chained of $scan_flops top scan flops on a chain"
  judge [expr {[chained_spares $spare_flops] == 0}] "[chained_spares $spare_flops] of [llength $spare_flops] spare flops off a tie"

  # Measure the strip's fill
  # The strip is the rows under the partition row, and the bands are the rows
  # beside it. Fill and decap cells do not count.
  puts "top strip"
  set row_bottom [[lindex $partitions 0] getBBox]
  set row_bottom [$row_bottom yMin]
  set strip_rows 0.0
  set band_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    if {[$box yMax] <= $row_bottom} {
      set strip_rows [expr {$strip_rows + $area}]
    } else {
      set band_rows [expr {$band_rows + $area}]
    }
  }
  set strip_cells 0.0
  set band_cells 0.0
  set strip_spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[[$inst getBBox] yMax] <= $row_bottom} {
      set strip_cells [expr {$strip_cells + $area}]
      if {[string match *spare* [$inst getName]]} {
        set strip_spares [expr {$strip_spares + $area}]
      }
    } else {
      set band_cells [expr {$band_cells + $area}]
    }
  }
  puts [format "  note  strip rows %.0f um2 hold %.1f%% of their area in cells, %.1f%% without the spares" \
    $strip_rows [expr {100.0 * $strip_cells / $strip_rows}] [expr {100.0 * ($strip_cells - $strip_spares) / $strip_rows}]]
  puts [format "  note  band rows %.0f um2 beside the partitions hold %.1f%% of their area in cells" \
    $band_rows [expr {100.0 * $band_cells / $band_rows}]]
  set signal_top Metal5
  set supply_top TopMetal2
}

# Check the routing layers
# The layers that set_routing_layers gave are kept in the database, and the
# flow's own setting is read where a stage did not set them.
puts "routing layers"
set max_level [$block getMaxRoutingLayer]
set source database
if {$max_level <= 0} {
  set source $::env(CHECK_FLOW)
  set file [open $::env(CHECK_FLOW)]
  set text [read $file]
  close $file
  if {[regexp {set_routing_layers\s+-signal\s+\S+-(\S+)} $text -> layer_name]} {
    set max_level [[$tech findLayer $layer_name] getRoutingLevel]
  } else {
    set max_level 99
  }
}
set limit [[$tech findLayer $signal_top] getRoutingLevel]
judge [expr {$max_level <= $limit}] "signal routing up to level $max_level ($source), at most $signal_top"
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
set supply_levels [lmap layer $supply_layers {[$tech findLayer $layer] getRoutingLevel}]
set highest [expr {[llength $supply_levels] ? [tcl::mathfunc::max {*}$supply_levels] : 0}]
judge [expr {$highest == [[$tech findLayer $supply_top] getRoutingLevel]}] \
  "supply grid on [lsort $supply_layers], up to $supply_top"

# Give the verdict
if {$misses > 0} {
  puts "check floorplan: $level FAIL, $misses misses"
  exit 1
}
puts "check floorplan: $level PASS"
