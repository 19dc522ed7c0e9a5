# Top floorplan

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
read_verilog $::env(TOP_NETLIST)
link_design naivasha_htf
read_sdc $::env(TOP_SDC)

# Make the die and rows
set die_width 3640.0
set die_height 1820.0
set core_margin 20.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Lay the routing tracks as the partition does
# The kit's default tracks miss the cells' grid, so the signal layers get
# 0.48 um across and 0.42 um along, which every partition pin also sits on.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the core's edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# List the instances of a master by name
proc instances_of {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Round down to a grid
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Place the partitions in a row along the north edge
set partitions [instances_of $block htf_part]
set part_master [[lindex $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set part_pitch [snap_down [expr {$part_width + 40.0}] 0.48]
set row_width [expr {4 * $part_width + 3 * ($part_pitch - $part_width)}]
set row_left [snap_down [expr {($die_width - $row_width) / 2}] 0.48]
set row_bottom [snap_down [expr {$core_top - $part_height}] 3.78]
set index 0
foreach part $partitions {
  set x [expr {$row_left + $index * $part_pitch}]
  place_macro -macro_name [$part getName] -location [list $x $row_bottom] -orientation R0 -exact
  puts "floorplan: [$part getName] at ($x, $row_bottom)"
  incr index
}
set row_right [expr {$row_left + $row_width}]

# Keep cells out of the channels and the sliver above the row
create_blockage -region [list $row_left $row_bottom $row_right $core_top]

# Place the hit-buffer banks flanking the hits-in pins, pins facing north
set hit_gap 160.0
set centre [expr {$die_width / 2}]
set banks [instances_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_left [list \
  [snap_down [expr {$centre - $hit_gap / 2 - $bank_width}] 0.48] \
  [snap_down [expr {$centre + $hit_gap / 2}] 0.48]]
foreach bank $banks x $bank_left {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation MX -exact
  puts "floorplan: [$bank getName] at ($x, $core_bottom)"
}

# Place the stereo histograms in the west third, east of the candidates-out pins
set stereo_left 300.0
set stereo_gap 40.0
set stereo [instances_of $block RM_IHPSG13_2P_256x16_c2_bm_bist]
set stereo_width [ord::dbu_to_microns [[[lindex $stereo 0] getMaster] getWidth]]
set x $stereo_left
foreach macro $stereo {
  place_macro -macro_name [$macro getName] -location [list $x $core_bottom] -orientation MX -exact
  puts "floorplan: [$macro getName] at ($x, $core_bottom)"
  set x [snap_down [expr {$x + $stereo_width + $stereo_gap}] 0.48]
}

# Keep a 10 um halo of cells around each SRAM
set halo 10.0
foreach macro [concat $banks $stereo] {
  set box [$macro getBBox]
  create_blockage -region [list \
    [expr {max([ord::dbu_to_microns [$box xMin]] - $halo, $core_margin)}] \
    [expr {max([ord::dbu_to_microns [$box yMin]] - $halo, $core_bottom)}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Cut the rows one row clear of the macros
# The top rail of the row under a partition would else lie on the
# partition's Metal1 obstruction.
cut_rows -halo_width_x 0 -halo_width_y 3.78

# Place the south-edge buses, LSB first, handshake at the east end
proc place_row {pins x pitch} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_pitch 3.36
set cand_pins [concat [bus_bits cand_data 64] cand_valid cand_ready]
set hit_pins [concat [bus_bits hit_data 32] hit_valid hit_ready]
set seed_pins [concat [bus_bits seed_data 64] seed_valid seed_ready]
set end [place_row $cand_pins 60.0 $pin_pitch]
puts "floorplan: candidates out from 60.0 to $end"
set hit_start [snap_down [expr {$centre - $pin_pitch * ([llength $hit_pins] - 1) / 2}] 0.48]
set end [place_row $hit_pins $hit_start $pin_pitch]
puts "floorplan: hits in from $hit_start to $end"
set seed_start [snap_down [expr {5 * $die_width / 6 - $pin_pitch * ([llength $seed_pins] - 1) / 2}] 0.48]
set end [place_row $seed_pins $seed_start $pin_pitch]
puts "floorplan: seeds in from $seed_start to $end"

# Place the west-edge pins from the clock down
set west_pins [concat clk rst_n pclk presetn apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] \
  apb_pready apb_pslverr bist_done bist_fail scan_mode scan_en \
  [bus_bits scan_in 16] [bus_bits scan_out 16]]
set y [snap_down [expr {$row_bottom - 20.0}] 0.42]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - 4.2}]
}
puts "floorplan: west edge pins down to $y"

# Check that no port was left out
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
puts "floorplan: written to $build/2_1_floorplan.odb"
