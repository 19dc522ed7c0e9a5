# Spare cell report

source [file join [file dirname [file normalize [info script]]] .. flow common spares.tcl]

set level $::env(SPARE_LEVEL)
set faults 0
proc fault {message} {
  global faults level
  puts "spares: $level FAIL, $message"
  incr faults
}

# Read the layout
foreach lef $::env(SPARE_LEFS) {
  if {![file exists $lef]} {
    puts "spares: $level FAIL, missing input $lef"
    exit 1
  }
  read_lef $lef
}
if {![file exists $::env(SPARE_DEF)]} {
  puts "spares: $level FAIL, missing input $::env(SPARE_DEF)"
  exit 1
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "spares: $level, reading $::env(SPARE_DEF)"

# Sort the cells into spares and the level's own
# Fill, decap and taps hold no logic and count in neither. Every cell with
# spare in its name must belong to a site.
set level_area 0.0
set level_cells 0
set spare_area 0.0
set sites [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set name [$inst getName]
  if {[string match *spare* $name]} {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> site kind copy]} {
      fault "spare cell $name belongs to no site"
      continue
    }
    dict lappend sites $site [list $kind $inst]
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  set level_area [expr {$level_area + $area}]
  incr level_cells
}
if {![dict size $sites]} {
  fault "no spare site"
}

# Read the cells that a metal-only change used
# SPARE_USED names a file of them. Their sites are no longer complete and
# are left out of the reach, and every other site must still be complete.
set used_cells {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file exists $::env(SPARE_USED)]} {
    puts "spares: $level FAIL, missing input $::env(SPARE_USED)"
    exit 1
  }
  set channel [open $::env(SPARE_USED)]
  set used_cells [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $used_cells]} {
    fault "no used cell in $::env(SPARE_USED)"
  }
  puts "spares: $level, [llength $used_cells] cells used by a metal-only change"
}
set used_sites {}
foreach name $used_cells {
  if {![regexp {^spare_(\d+)_} $name -> site] || ![dict exists $sites $site]} {
    fault "used cell $name belongs to no site"
    continue
  }
  if {$site ni $used_sites} {
    lappend used_sites $site
  }
}

# Check each site
# A site is complete when it holds the whole mix, every input of its cells
# is tied by one of its own ties, no tie drives more than the limit, no
# output drives a load and no cell stands more than 50 um from the site's
# centre, from which the reach is measured.
set mix [dict create]
foreach {kind master count} $spare_mix {
  dict set mix $kind [list $master $count]
}
set complete {}
set report [open $::env(SPARE_OUT) w]
puts $report [format "%-5s %10s %10s %6s %9s %9s  %s" site x_um y_um cells area_um2 spread_um state]
set kinds [dict create]
set spread_limit [expr {round(50.0 * $micron)}]
foreach site [lsort -integer [dict keys $sites]] {
  set members [dict get $sites $site]
  set found [dict create]
  set sum_x 0
  set sum_y 0
  set area 0.0
  set problems {}
  set tie_nets {}
  foreach member $members {
    lassign $member kind inst
    dict incr found $kind
    dict incr kinds [[$inst getMaster] getName]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($micron * $micron)}]
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] not placed"
    }
    if {$kind eq "tie"} {
      if {[[$inst getMaster] getName] ne $spare_tie_master} {
        lappend problems "[$inst getName] is [[$inst getMaster] getName]"
      }
      continue
    }
    if {![dict exists $mix $kind] || [[$inst getMaster] getName] ne [lindex [dict get $mix $kind] 0]} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName], not of the mix"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend problems "[$inst getName]/[$mterm getName] floats"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          lappend problems "[$inst getName]/[$mterm getName] has no driver"
        } elseif {![string match spare_${site}_tie_* [[$driver getInst] getName]]} {
          lappend problems "[$inst getName]/[$mterm getName] is driven by [[$driver getInst] getName], not by its site's tie"
        } elseif {$net ni $tie_nets} {
          lappend tie_nets $net
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend problems "[$inst getName]/[$mterm getName] drives a load"
      }
    }
  }
  foreach net $tie_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $spare_tie_fanout} {
      lappend problems "tie net [$net getName] has $loads loads"
    }
  }
  dict for {kind entry} $mix {
    lassign $entry master count
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} {
      lappend problems "$have of $count $kind"
    }
  }
  if {![dict exists $found tie]} {
    lappend problems "no tie"
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set spread 0
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    set spread [expr {max($spread, $distance)}]
  }
  if {$spread > $spread_limit} {
    lappend problems [format "cells spread %.1f um from the centre" [expr {double($spread) / $micron}]]
  }
  set state [expr {[llength $problems] ? "incomplete" : "complete"}]
  if {$site in $used_sites} {
    set state used
    set problems {}
  }
  puts $report [format "%-5s %10.1f %10.1f %6d %9.1f %9.1f  %s" $site [expr {double($centre_x) / $micron}] \
    [expr {double($centre_y) / $micron}] [llength $members] $area [expr {double($spread) / $micron}] $state]
  if {[llength $problems]} {
    fault "site $site incomplete: [join $problems {; }]"
  } elseif {$state eq "complete"} {
    lappend complete [list $centre_x $centre_y]
  }
}

# Report the cells by kind and the share of area
set total [expr {$level_area + $spare_area}]
puts $report ""
puts $report "cells by kind"
dict for {master count} $kinds {
  puts $report [format "  %-18s %5d" $master $count]
}
puts [format "spares: %s %d sites, %d complete, %d used, %d cells, %.1f um2" $level [dict size $sites] [llength $complete] \
  [llength $used_sites] [tcl::mathop::+ 0 {*}[dict values $kinds]] $spare_area]
puts [format "spares: %s standard cells %d of %.1f um2 without the spares, %.1f um2 with them, spares %.2f%%" \
  $level $level_cells $level_area $total [expr {$total > 0 ? 100.0 * $spare_area / $total : 0.0}]]
puts $report [format "spare area %.1f um2 of %.1f um2 of standard cells, %.2f%%" $spare_area $total \
  [expr {$total > 0 ? 100.0 * $spare_area / $total : 0.0}]]

# Find the farthest cell from a complete site
set reach [expr {round($spare_reach * $micron)}]
set worst -1
set farthest ""
if {[llength $complete]} {
  foreach cell $cells {
    set distance [spare_distance $complete [lindex $cell 0] [lindex $cell 1]]
    if {$distance > $worst} {
      set worst $distance
      set farthest [lindex $cell 2]
    }
  }
}
if {$worst < 0} {
  fault "no complete site to measure the reach from"
} else {
  puts [format "spares: %s farthest cell %.1f um from a complete site, at %s, reach %.1f um" \
    $level [expr {double($worst) / $micron}] $farthest $spare_reach]
  puts $report [format "farthest cell %.1f um from a complete site (%s), reach %.1f um" \
    [expr {double($worst) / $micron}] $farthest $spare_reach]
  if {$worst > $reach} {
    fault "a cell lies beyond the reach"
  }
}
close $report

if {$faults} {
  puts "spares: $level FAIL, $faults faults"
  exit 1
}
puts "spares: $level PASS, sites in $::env(SPARE_OUT)"
