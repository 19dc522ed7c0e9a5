# Abstract read back

# Read the abstract beside the technology alone
set lef $::env(HANDOFF_LEF)
set cell $::env(HANDOFF_CELL)
read_lef $::env(TECH_LEF)
read_lef $lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $cell]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "lef check: $cell not found in $lef"
  exit 1
}

# Count the pins
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName] $type $shapes shapes on [dict keys $layers]"
  } else {
    incr signals
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts [format "lef check: %s %s is %.2f by %.2f um, class %s" $cell $lef \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [$master getType]]
puts "lef check: $signals signal pins, [llength $supplies] supply pins"
foreach line $supplies {
  puts "lef check: supply $line"
}
puts "lef check: obstructions on [lsort -unique $obstructed]"

# Compare with the ports of the layout
set pins [expr {$signals + [llength $supplies]}]
if {$pins != $::env(HANDOFF_PORTS)} {
  puts "lef check: FAIL, $pins pins where the layout has $::env(HANDOFF_PORTS) ports"
  exit 1
}
if {[llength $supplies] < 2} {
  puts "lef check: FAIL, no power and ground pins"
  exit 1
}
puts "lef check: PASS"
