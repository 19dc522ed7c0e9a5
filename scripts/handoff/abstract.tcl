# Abstract of the top

# Read the final layout
set db $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)
if {![file exists $db]} {
  puts "abstract: missing input $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "abstract: [$block getName] from $db"

# Check the supply pins
# The chip's core ring joins every TopMetal2 strap at both die ends, so each
# strap must be a shape of its supply pin, or the abstract gives the ring
# nothing to land on.
set die [$block getDieArea]
foreach {net use} {VDD POWER VSS GROUND} {
  set term [$block findBTerm $net]
  if {$term eq "NULL" || [$term getSigType] ne $use} {
    puts "abstract: no $use pin $net"
    exit 1
  }
  set straps 0
  set ends 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        incr straps
      } elseif {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
        incr ends
      }
    }
  }
  set wires 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr wires
      }
    }
  }
  puts "abstract: $net has $straps TopMetal2 strap shapes and $ends end shapes, over $wires strap wires"
  if {$straps == 0 || $straps != $wires || $ends != 2 * $straps} {
    puts "abstract: $net straps and pin shapes disagree"
    exit 1
  }
}

# Write the abstract
# Every occupied layer is blocked over the die, as in the partition's abstract.
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef
puts [format "abstract: %s, %.2f by %.2f um, %d ports, written to %s" [$block getName] \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] [llength [$block getBTerms]] $lef]
