# Partition floorplan

set build $::env(PART_BUILD)
set flow  [file dirname [info script]]

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $flow/../common/corners.tcl
read_verilog $::env(PART_NETLIST)
link_design htf_part
read_sdc $::env(PART_SDC)

# Size the core
# The specification's floorplan section derives the rows and the width.
set site_width 0.48
set row_height 3.78
set core_width [expr {1615 * $site_width}]
set core_height [expr {288 * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Lay the routing tracks
# The kit's default tracks miss the cells' grid, so every routing layer gets
# 0.48 um across and 0.42 um along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Place the lane macros
# The three histograms stand in one column in the middle of the core, R0,
# with every pin facing the lane logic below its macro. The south band holds
# the input and parameter registers, the peak extractor and the march engine.
# Each lane gets a slot of rows with its macro at the top, and the last macro
# ends under the core's top edge.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] == 0} {
  error "floorplan: no lane macro found"
}
set units [$block getDbUnitsPerMicron]
set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
set slot_rows 82
set top_row [expr {int(($core_height - $macro_height) / $row_height)}]
set macro_x [expr {round(($margin_x + ($core_width - $macro_width) / 2) / $site_width) * $site_width}]
set lane_count [llength $macros]
set index 0
foreach entry $macros {
  lassign $entry name inst
  set row [expr {$top_row - ($lane_count - 1 - $index) * $slot_rows}]
  set macro_y [expr {$margin_y + $row * $row_height}]
  place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) R0" $name $macro_x $macro_y]
  incr index
}

# Cut the rows under the macros
cut_rows -halo_width_x 8.0 -halo_width_y 2.0

# Keep the pin bands clear
# Every signal pin sits on Metal2 along the macro's bottom edge. A band of
# two rows below each run of pins is kept free of cells so that the router
# can fan the pins out. Runs closer than 10 um are joined, and stretches
# without pins stay open to cells.
set band_depth [expr {2 * $row_height}]
foreach entry $macros {
  set inst [lindex $entry 1]
  set origin_x [lindex [$inst getOrigin] 0]
  set origin_y [lindex [$inst getOrigin] 1]
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0} continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set joined {}
  foreach span $spans {
    lassign $span low high
    if {[llength $joined] && $low - [lindex $joined end 1] < 10 * $units} {
      lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
    } else {
      lappend joined [list $low $high]
    }
  }
  foreach span $joined {
    lassign $span low high
    set x1 [expr {$origin_x + $low - 2 * $units}]
    set x2 [expr {$origin_x + $high + 2 * $units}]
    set y1 [expr {$origin_y - round($band_depth * $units)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $origin_y
  }
  puts "floorplan: [lindex $entry 0] pin band in [llength $joined] runs"
}

# Place the partition pins
# Every port is on the south edge, west to east: broadcast, parameters, clock
# and reset, peak report, BIST, scan. Buses run LSB first on Metal4, 3.84 um
# apart, with a wider gap between groups, and the row of pins is centred.
proc bits_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}
set groups {
  {bc_valid bc_start bc_eos bc_x* bc_layer* bc_vote}
  {prm_valid prm_addr* prm_data* prm_cnt_sel*}
  {clk rst_n part_id*}
  {pk_valid pk_found pk_hyp* pk_bin* pk_layers* pk_votes* pk_overflow pk_busy pk_cnt*}
  {bist_run bist_done bist_fail* bist_addr*}
  {scan_mode scan_en scan_in* scan_out*}
}
set pin_pitch 3.84
set group_gap 15.36
set ordered {}
set length 0.0
foreach group $groups {
  set names {}
  foreach pattern $group {
    lappend names {*}[bits_of $pattern]
  }
  lappend ordered $names
  set length [expr {$length + ([llength $names] - 1) * $pin_pitch + $group_gap}]
}
set length [expr {$length - $group_gap}]
set pin_x [expr {round(($die_width - $length) / 2 / $site_width) * $site_width}]
set placed 0
foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $pin_x 0.0] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
    incr placed
  }
  set pin_x [expr {$pin_x - $pin_pitch + $group_gap}]
}
set port_count [llength [get_ports *]]
puts "floorplan: $placed of $port_count ports placed on the south edge"
if {$placed != $port_count} {
  error "floorplan: some ports are in no pin group"
}

# Swap the flops for scan flops
source $flow/scan_swap.tcl

# Build the power grid
source $flow/pdn.tcl

# Save the floorplan
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
