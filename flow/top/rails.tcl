# Top rails beside blocks

# Clear the channels between the partitions
# The channels hold no cells, but their rows carried Metal1 rails and via
# stacks that end on the partitions' Metal1 obstructions, which the router
# counts as shorts. Rows, rails and the stacks below TopMetal1 go.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_part"} {
    lappend parts [list [[$inst getBBox] xMin] $inst]
  }
}
set parts [lmap entry [lsort -integer -index 0 $parts] {lindex $entry 1}]
set channels {}
for {set i 0} {$i < [llength $parts] - 1} {incr i} {
  set west [[lindex $parts $i] getBBox]
  set east [[lindex $parts [expr {$i + 1}]] getBBox]
  lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$core yMax]]
}
proc inside {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
}
proc lower_layer {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[lower_layer $box] ni $stack_layers} continue
      foreach channel $channels {
        if {[inside $box $channel]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[inside $box $channel]} {
      odb::dbRow_destroy $row
      incr rows
      break
    }
  }
}
puts "rails: $removed supply shapes and $rows rows taken out of the channels"

# Keep rows and rails 1 um clear of every macro and partition
# Rows were cut flush with the blocks' sides, so the rails and the cells at
# the row ends met the blocks' Metal1 within the spacing rule.
set clear [expr {round(1.0 * $micron)}]
cut_rows -halo_width_x 1.0 -halo_width_y 3.78
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clear}] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]
}
set metal1 [$tech findLayer Metal1]
set trimmed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      set y1 [$box yMin]
      set y2 [$box yMax]
      set pieces [list [list [$box xMin] [$box xMax]]]
      foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$ky2 <= $y1 || $ky1 >= $y2} continue
        set next {}
        foreach piece $pieces {
          lassign $piece px1 px2
          if {$kx2 <= $px1 || $kx1 >= $px2} {
            lappend next $piece
            continue
          }
          if {$kx1 > $px1} {
            lappend next [list $px1 $kx1]
          }
          if {$kx2 < $px2} {
            lappend next [list $kx2 $px2]
          }
        }
        set pieces $next
      }
      if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece px1 px2
        odb::dbSBox_create $swire $metal1 $px1 $y1 $px2 $y2 FOLLOWPIN
      }
      incr trimmed
    }
  }
}
puts "rails: $trimmed Metal1 rails cut back from the blocks"
