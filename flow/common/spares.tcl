# Spare cell sites

# Site mix
# One site holds the cells of one control fix of each kind, as the
# specification's section Spare cells and metal-only changes derives them.
set spare_mix {
  flop  sg13g2_sdfrbpq_1 2
  mux   sg13g2_mux2_1    2
  nand2 sg13g2_nand2_1   1
  nand3 sg13g2_nand3_1   1
  nor2  sg13g2_nor2_1    1
  nor3  sg13g2_nor3_1    1
  and2  sg13g2_and2_1    1
  and3  sg13g2_and3_1    1
  or2   sg13g2_or2_1     1
  or3   sg13g2_or3_1     1
  aoi   sg13g2_a21oi_1   1
  oai   sg13g2_o21ai_1   1
  xor   sg13g2_xor2_1    1
  xnor  sg13g2_xnor2_1   1
  inv   sg13g2_inv_1     2
  invx4 sg13g2_inv_4     1
  buf   sg13g2_buf_2     1
  bufx4 sg13g2_buf_4     1
  gate  sg13g2_slgcp_1   1
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

# Planned reach
# Every standard cell lies within this Manhattan distance of a complete site.
set spare_reach 350.0

# Free places for a site
# A site stands on a row, clear of every placement blockage, with room on
# each side for the cells of its cluster.
proc spare_free_boxes {block margin} {
  set micron [$block getDbUnitsPerMicron]
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] + round($margin * $micron)}]
    set right [expr {[$box xMax] - round($margin * $micron)}]
    if {$right <= $left} continue
    set pieces [list [list $left $right]]
    foreach blockage [$block getBlockages] {
      set cut [$blockage getBBox]
      if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} continue
      set cut_left [expr {[$cut xMin] - round($margin * $micron)}]
      set cut_right [expr {[$cut xMax] + round($margin * $micron)}]
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$cut_left > $from} {
          lappend kept [list $from [expr {min($to, $cut_left)}]]
        }
        if {$cut_right < $to} {
          lappend kept [list [expr {max($from, $cut_right)}] $to]
        }
      }
      set pieces {}
      foreach piece $kept {
        if {[lindex $piece 1] > [lindex $piece 0]} {
          lappend pieces $piece
        }
      }
    }
    foreach piece $pieces {
      lappend boxes [list {*}$piece [$box yMin] [$box yMax] $row]
    }
  }
  return $boxes
}

# Move a point to the nearest free place
proc spare_nearest_free {boxes x y} {
  set best ""
  set best_distance ""
  foreach box $boxes {
    lassign $box left right bottom top
    set free_x [expr {min(max($x, $left), $right)}]
    set free_y [expr {($bottom + $top) / 2}]
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $free_x $free_y]
      set best_distance $distance
    }
  }
  return $best
}

# Nearest site distance of a point
proc spare_distance {sites x y} {
  set nearest 1000000000
  foreach site $sites {
    lassign $site site_x site_y
    set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Standard cells of a level
# Fill, decap, taps and antenna diodes are left out, as are the spares.
proc spare_level_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    if {[string match *spare* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $cells
}

# Choose the site places
# Each group of control registers gets a site at the middle of its cells and,
# where the level's count allows, more on a lattice of half the reach over
# its middle half, where at least ten of its cells lie within a quarter of
# the reach. The rest of the level is then covered greedily: of the
# candidate places on the rows, the one that reaches the most cells not yet
# within the reach of a site is taken, until every cell is.
proc spare_choose_sites {block groups group_lattice} {
  global spare_reach
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round($spare_reach * $micron)}]
  set boxes [spare_free_boxes $block 25.0]
  set core [$block getCoreArea]
  set cells [spare_level_cells $block]
  set sites {}

  # Place the sites of the control logic
  foreach {group patterns} $groups {
    set xs {}
    set ys {}
    foreach cell $cells {
      set name [[lindex $cell 2] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend xs [lindex $cell 0]
          lappend ys [lindex $cell 1]
          break
        }
      }
    }
    if {![llength $xs]} {
      puts "spares: group $group matches no cell"
      continue
    }
    set cell_xs $xs
    set cell_ys $ys
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $xs]
    set candidates [list [list [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]]]]
    if {$group_lattice} {
      set left [lindex $xs [expr {$count / 4}]]
      set right [lindex $xs [expr {$count * 3 / 4}]]
      set bottom [lindex $ys [expr {$count / 4}]]
      set top [lindex $ys [expr {$count * 3 / 4}]]
      set step [expr {$reach / 2}]
      for {set x $left} {$x <= $right} {incr x $step} {
        for {set y $bottom} {$y <= $top} {incr y $step} {
          if {((($x - $left) / $step) + (($y - $bottom) / $step)) % 2 == 0} {
            lappend candidates [list $x $y]
          }
        }
      }
    }
    set added 0
    foreach candidate $candidates {
      set point [spare_nearest_free $boxes {*}$candidate]
      if {$point eq "" || [spare_distance $sites {*}$point] < $reach / 4} continue
      set near 0
      foreach x $cell_xs y $cell_ys {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach / 4} {
          incr near
        }
      }
      if {$near < 10} continue
      lappend sites [list {*}$point $group]
      incr added
    }
    puts "spares: group $group, $count cells, $added sites"
  }
  set control [llength $sites]

  # Bin the cells and the rows
  # The tree, the port buffers and the repairs add cells after the sites are
  # chosen, also where global placement left none, so every 20 um bin of free
  # row area is covered and not only the bins that hold cells now.
  set bin [expr {round(20.0 * $micron)}]
  set bins [dict create]
  foreach cell $cells {
    set key [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
    dict incr bins $key
  }
  foreach box [spare_free_boxes $block 0.0] {
    lassign $box left right bottom top
    set j [expr {(($bottom + $top) / 2) / $bin}]
    for {set i [expr {$left / $bin}]} {$i <= ($right - 1) / $bin} {incr i} {
      dict incr bins [list $i $j] 0
    }
  }
  set all_bins [dict keys $bins]

  # List the candidate places
  # Every tenth row, every 40 um along its free pieces.
  set candidates {}
  set step [expr {round(40.0 * $micron)}]
  set row_height [expr {round(3.78 * $micron)}]
  foreach box $boxes {
    lassign $box left right bottom top
    if {(($bottom - [$core yMin]) / $row_height) % 10 != 5} continue
    for {set x $left} {$x <= $right} {incr x $step} {
      lappend candidates [list $x [expr {($bottom + $top) / 2}]]
    }
  }

  # Find the bins that each candidate reaches
  # A bin of cells counts as reached when its farthest corner is within 85%
  # of the reach, which leaves room for the cells that the repairs move. A
  # bin of empty rows counts within 95%, since a cell added there later
  # stands in it; the margin leaves room for the site's cells about its place.
  set radius_cells [expr {round(0.85 * $reach)}]
  set radius_rows [expr {round(0.95 * $reach)}]
  set span [expr {$radius_rows / $bin + 1}]
  set reached [dict create]
  set gain {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set count 0
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
      for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
        if {![dict exists $bins [list $i $j]]} continue
        set radius [expr {[dict get $bins [list $i $j]] ? $radius_cells : $radius_rows}]
        set dx [expr {abs(($i * $bin + $bin / 2) - $x) + $bin / 2}]
        set dy [expr {abs(($j * $bin + $bin / 2) - $y) + $bin / 2}]
        if {$dx + $dy > $radius} continue
        dict lappend reached [list $i $j] $index
        incr count
      }
    }
    lappend gain $count
    incr index
  }

  # Take the bins that the control sites reach
  set uncovered [dict size $bins]
  proc spare_cover {key} {
    upvar reached reached gain gain bins bins uncovered uncovered
    if {![dict exists $bins $key]} return
    dict unset bins $key
    incr uncovered -1
    if {[dict exists $reached $key]} {
      foreach other [dict get $reached $key] {
        lset gain $other [expr {[lindex $gain $other] - 1}]
      }
    }
  }
  foreach site $sites {
    lassign $site x y
    foreach key [dict keys $bins] {
      lassign $key i j
      set radius [expr {[dict get $bins $key] ? $radius_cells : $radius_rows}]
      set dx [expr {abs(($i * $bin + $bin / 2) - $x) + $bin / 2}]
      set dy [expr {abs(($j * $bin + $bin / 2) - $y) + $bin / 2}]
      if {$dx + $dy <= $radius} {
        spare_cover $key
      }
    }
  }

  # Cover the rest, the candidate that reaches most first
  # A candidate within a quarter of the reach of a site is passed over while
  # another one still reaches a cell not yet covered.
  while {$uncovered > 0} {
    set best -1
    foreach spacing [list [expr {$reach / 4}] 0] {
      set best_gain 0
      set index 0
      foreach value $gain {
        if {$value > $best_gain && ($spacing == 0 || [spare_distance $sites {*}[lindex $candidates $index]] >= $spacing)} {
          set best $index
          set best_gain $value
        }
        incr index
      }
      if {$best >= 0} break
    }
    if {$best < 0} {
      break
    }
    lassign [lindex $candidates $best] x y
    lappend sites [list $x $y cover]
    foreach key [dict keys $bins] {
      if {[dict exists $reached $key] && $best in [dict get $reached $key]} {
        spare_cover $key
      }
    }
  }
  set cover [expr {[llength $sites] - $control}]

  # Report the reach
  # Cells that global placement left off the rows, where no candidate
  # reaches, go to the rows in legalization and are left out here.
  set worst 0
  set off_rows 0
  foreach cell $cells {
    set key [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
    if {![dict exists $reached $key]} {
      incr off_rows
      continue
    }
    set distance [spare_distance $sites [lindex $cell 0] [lindex $cell 1]]
    if {$distance > $worst} {
      set worst $distance
    }
  }
  puts [format "spares: %d sites where control logic sits, %d to cover the rest, farthest cell on the rows %.1f um, %d cells off the rows" \
    $control $cover [expr {double($worst) / $micron}] $off_rows]

  # Report the reach over the rows
  # The farthest corner of any bin of row area, which a later cell may take.
  set worst 0
  set unreached 0
  foreach key $all_bins {
    lassign $key i j
    set nearest ""
    foreach site $sites {
      lassign $site x y
      set distance [expr {abs(($i * $bin + $bin / 2) - $x) + abs(($j * $bin + $bin / 2) - $y) + $bin}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr unreached
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
    }
  }
  puts [format "spares: %d bins of cells or rows, farthest bin corner %.1f um from a site, %d beyond the reach" \
    [llength $all_bins] [expr {double($worst) / $micron}] $unreached]
  return $sites
}

# Build a site
# The cells stand side by side in three rows about the site's place. Each input is tied low through one of the
# site's own tie cells, eight inputs to a tie, so that no tie serves two
# sites. The combinational cells and the ties are kept from the repairs.
# The flops are not, because the tree builder stops on a kept flop, but
# their clock and reset are tied, so no tree reaches them, and they were
# never on a scan chain.
proc spare_build_site {block index x y} {
  global spare_mix spare_tie_master spare_tie_fanout
  set db [ord::get_db]
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list spare_${index}_${kind}_$copy $master $kind]
    }
  }
  set inputs 0
  foreach cell $cells {
    foreach mterm [[lindex $cell 1] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set tie_master [$db findMaster $spare_tie_master]
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend cells [list spare_${index}_tie_$tie $tie_master tie]
  }

  # Share the cells out over three rows
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set row_width [expr {$width / 3}]
  set row_cells [list {} {} {}]
  set spans [list 0 0 0]
  set row 0
  foreach cell $cells {
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset spans $row [expr {[lindex $spans $row] + [[lindex $cell 1] getWidth]}]
    if {[lindex $spans $row] >= $row_width && $row < 2} {
      incr row
    }
  }
  set span [tcl::mathfunc::max {*}$spans]

  # Find three free rows for them
  # The site stands on three adjacent row pieces about its place, on their
  # sites and in their orientation, clear of blockages and of the sites
  # built before it. Its cells are then held there, so that detailed
  # placement moves the level's cells around the site and does not scatter
  # its cells among dense logic. Where no such place lies within 40 um, the
  # cells are left for detailed placement to legalize.
  set base [expr {$y - $row_height / 2}]
  set found {}
  foreach shift {0 -20 20 -40 40} {
    foreach offsets {{-1 0 1} {0 1 2} {-2 -1 0}} {
      set rows {}
      foreach offset $offsets span_k $spans {
        set bottom [expr {$base + $offset * $row_height}]
        set piece {}
        foreach box $::spare_rows {
          lassign $box box_left box_right box_bottom box_top box_row
          if {$box_bottom != $bottom} continue
          set origin [lindex [$box_row getOrigin] 0]
          set site_width [[$box_row getSite] getWidth]
          set left [expr {$x + round($shift * [$block getDbUnitsPerMicron]) - $span / 2}]
          set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
          if {$left < $box_left || $left + $span_k > $box_right} continue
          set clear 1
          foreach taken $::spare_taken {
            lassign $taken taken_left taken_right taken_bottom taken_top
            if {$left < $taken_right && $left + $span_k > $taken_left && $bottom < $taken_top && $bottom + $row_height > $taken_bottom} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set piece [list $left $bottom [$box_row getOrient] $span_k]
            break
          }
        }
        if {$piece eq ""} break
        lappend rows $piece
      }
      if {[llength $rows] == 3} {
        set found $rows
        break
      }
    }
    if {$found ne ""} break
  }

  # Place the cells
  set instances {}
  if {$found ne ""} {
    foreach placed_row $found members $row_cells {
      lassign $placed_row cursor bottom orient span_k
      lappend ::spare_taken [list $cursor [expr {$cursor + $span_k}] $bottom [expr {$bottom + $row_height}]]
      foreach cell $members {
        lassign $cell name master kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend instances [list $inst $kind]
      }
    }
  } else {
    puts "spares: site $index has no free rows about its place and is left to detailed placement"
    set left [expr {$x - $row_width / 2}]
    foreach members $row_cells row {-1 0 1} {
      set cursor $left
      foreach cell $members {
        lassign $cell name master kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $cursor [expr {$base + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        lappend instances [list $inst $kind]
      }
    }
  }

  # Tie the inputs
  set tie_nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block spare_${index}_low_$tie]
    [[$block findInst spare_${index}_tie_$tie] findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set used 0
  foreach entry $instances {
    lassign $entry inst kind
    if {$kind eq "tie"} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      $iterm connect [lindex $tie_nets [expr {$used / $spare_tie_fanout}]]
      incr used
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return [llength $instances]
}

# Insert the sites of a level
proc spare_insert {groups group_lattice} {
  set block [ord::get_db_block]
  set sites [spare_choose_sites $block $groups $group_lattice]

  # The row pieces, and the fixed cells that the sites must keep clear of
  set ::spare_rows [spare_free_boxes $block 0.0]
  set ::spare_taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set index 0
  set cells 0
  foreach site $sites {
    lassign $site x y origin
    incr cells [spare_build_site $block $index $x $y]
    incr index
  }
  puts "spares: $index sites, $cells cells"
  return $index
}

# Hold the legalized sites in place
# Later repairs move cells off sagging rails and along late paths, and a
# site whose cells drift apart no longer gives its reach.
proc spare_hold_places {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held cells held in place"
}
