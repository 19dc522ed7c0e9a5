# Partition global placement

set build $::env(PART_BUILD)
set flow  [file dirname [info script]]

# Read the floorplan
read_db $build/2_floorplan.odb
source $flow/../common/corners.tcl
read_sdc $::env(PART_SDC)

# Set the routing layers
# Metal1 holds the rails and the cells' pins, so signal routes start on
# Metal2. Metal5 is the partition's highest signal layer.
set_routing_layers -signal Metal2-Metal5

# Place the cells once
# The lane logic gathers under its macro at a target density of 0.6.
global_placement -timing_driven -density 0.6

# Stitch the scan chains by location
source $flow/scan_stitch.tcl
global_placement -incremental -density 0.6
global_connect

# Check the macros
# Each macro must be fixed in place, inside the core, on the site grid and
# clear of every other macro and of every row. The cells are not legal yet,
# so check_placement waits for detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set macro_faults 0
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "gplace: macro $name is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gplace: macro $name leaves the core"
    incr macro_faults
  }
  if {([$box xMin] - [$core xMin]) % $site_step != 0} {
    puts "gplace: macro $name is off the site grid"
    incr macro_faults
  }
  foreach other $placed_macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "gplace: macros $name and $other_name overlap"
      incr macro_faults
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      puts "gplace: macro $name stands on row [$row getName]"
      incr macro_faults
      break
    }
  }
  lappend placed_macros [list $name $box]
}
puts "gplace: [llength $placed_macros] macros checked, $macro_faults faults"
if {$macro_faults > 0} {
  error "gplace: illegal macro placement"
}

# Check the supply pins
# Every power and ground pin of a cell or macro must be on VDD or VSS, and
# the grid of both nets must be connected from end to end. The cells are not
# on their rows yet, so the grid is checked as at the floorplan.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open_supplies < 20} {
        puts "gplace: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr open_supplies
    }
  }
}
puts "gplace: $open_supplies supply pins off their net"
if {$open_supplies > 0} {
  error "gplace: unconnected supply pins"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Save the placement
write_db $build/3_1_gplace.odb
write_def $build/3_1_gplace.def
write_verilog $build/3_1_gplace.v
report_design_area
