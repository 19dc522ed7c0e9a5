# Metal-only change: shared steps of a netlist edit on the released top

# A change's own edit script sets eco_name, sources this file and then
# finds its objects by query, picks its sites and spares, rewires them
# with wire and new_net, and ends with eco_finish. Nothing here names a
# change's nets or sites.

# Read the released database and its timing
read_db $::env(ECO_START_DB)
set eco $::env(ECO_BUILD)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file join $::eco_flow .. common corners.tcl]
source [file join $::eco_flow .. common spares.tcl]
read_spef $::env(ECO_START_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

proc say {message} {
  puts "$::eco_name: $message"
}
proc stop {message} {
  puts "$::eco_name: FAIL, $message"
  exit 1
}
proc um {value} {
  global micron
  return [format %.1f [expr {double($value) / $micron}]]
}

# Describe cells and pins
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Slack through a net, over its driver's output
proc net_slack {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return 1e9
  }
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    return 1e9
  }
  set worst 1e9
  foreach path [find_timing_paths -through $pin -path_delay max] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}

# Copies of a signal behind buffers and inverter pairs
# Returns the nets that carry the signal itself, the source first.
proc copies {net} {
  set found [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [master_of $iterm]
      set flip -1
      if {[string match sg13g2_buf_* $master]} {
        set flip 0
      } elseif {[string match sg13g2_inv_* $master]} {
        set flip 1
      }
      if {$flip < 0} continue
      set output [[$iterm getInst] findITerm [expr {$flip ? "Y" : "X"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [$output getNet]
      set polarity [expr {$inverted ^ $flip}]
      if {!$polarity} {
        lappend found $next
      }
      lappend queue [list $next $polarity]
    }
  }
  return $found
}

# Pick the copy nearest a place whose driver has the slack
proc nearest_copy {net place what {margin 0.3}} {
  set best ""
  set best_distance 0
  foreach copy [copies $net] {
    set iterm [driver $copy]
    if {$iterm eq "NULL"} continue
    set slack [net_slack $copy]
    if {$slack < $margin} continue
    set reach [distance [centre $iterm] $place]
    if {$best eq "" || $reach < $best_distance} {
      set best $copy
      set best_distance $reach
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    stop "no copy of $what with $margin ns of slack"
  }
  say [format "%s: net %s, driven by %s, %s um from the site, slack %.3f ns" $what [$best getName] \
    [pin_name [driver $best]] [um $best_distance] $best_slack]
  return $best
}

# Registers in the fan-in of a net
proc fanin_registers {net {depth 12}} {
  set registers {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current level
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set iterm [driver $current]
    if {$iterm eq "NULL"} {
      lappend registers "port"
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]
      continue
    }
    if {$level >= $depth} {
      lappend registers "deep"
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] [expr {$level + 1}]]
      }
    }
  }
  return [lsort -unique $registers]
}

# Find the spare sites
# A site is complete while every input of its cells is tied by its own ties.
set sites [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> site kind copy]} {
    dict lappend sites $site $inst
  }
}
if {![dict size $sites]} {
  stop "no spare site"
}
proc site_complete {members site} {
  foreach inst $members {
    if {[string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_${site}_low_*" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
set site_places [dict create]
dict for {site members} $sites {
  if {![site_complete $members $site]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set site_places $site [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
say "[dict size $sites] spare sites, [dict size $site_places] complete"
proc nearest_sites {place count taken} {
  global site_places
  set ranked {}
  dict for {site where} $site_places {
    if {$site in $taken} continue
    lappend ranked [list $site [distance $where $place]]
  }
  return [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
}
proc spare {site kind {copy 0}} {
  global block
  set inst [$block findInst spare_${site}_${kind}_$copy]
  if {$inst eq "NULL"} {
    stop "site $site has no $kind $copy"
  }
  return $inst
}


# Collect the level's own cells for the reach
set level_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]] || [string match *spare* [$inst getName]]} continue
  lappend level_cells [inst_centre $inst]
}

# Give the farthest cell's distance to a complete site with some sites used
# Only cells within the reach of a used site can have lost their site.
proc reach_without {used} {
  global level_cells site_places spare_reach micron
  set limit [expr {$spare_reach * $micron}]
  set left {}
  set gone {}
  dict for {site where} $site_places {
    if {$site in $used} {
      lappend gone $where
    } else {
      lappend left $where
    }
  }
  set worst 0
  foreach cell $level_cells {
    set near 0
    foreach where $gone {
      if {[distance $cell $where] <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set best -1
    foreach where $left {
      set gap [distance $cell $where]
      if {$best < 0 || $gap < $best} {
        set best $gap
      }
    }
    set worst [expr {max($worst, $best)}]
  }
  return $worst
}

# Find an ungated clock leaf, a core reset leaf and a scan_en leaf
# A leaf is ungated when buffers and inverters alone lead from the clk port
# to it, and has room while it keeps under eight loads with the new flop.
set clock_port_net [[$block findBTerm clk] getNet]
proc ungated {net} {
  global clock_port_net
  for {set level 0} {$level < 40} {incr level} {
    if {$net eq $clock_port_net} {
      return 1
    }
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [master_of $iterm]]} {
      return 0
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return 0
}
proc tree_root {net} {
  set parity 0
  for {set level 0} {$level < 40} {incr level} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [master_of $iterm]]} {
      return [list $net $parity]
    }
    if {[string match sg13g2_inv_* [master_of $iterm]]} {
      set parity [expr {!$parity}]
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  stop "no root above [$net getName]"
}

# List the nets of a tree with the same polarity as a reference leaf
proc tree_leaves {reference} {
  lassign [tree_root $reference] root parity
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [master_of $iterm]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set flip [string match sg13g2_inv_* $master]
        set output [[$iterm getInst] findITerm [expr {$flip ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level ^ $flip}]]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks && $level == $parity} {
      lappend leaves $net
    }
  }
  return [list $root $leaves]
}

# Pick the leaf with room nearest a place
proc nearest_leaf {leaves place} {
  set best ""
  foreach net $leaves {
    if {![room $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gap [distance [centre $iterm] $place]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}

# Trace the top's scan chains
# Each chain is followed back from its scan output through buffers to its
# input, and a flop's place in the chain is its scan data pin's net.
proc chain_flops {end} {
  global block
  set net [[$block findBTerm $end] getNet]
  set flops {}
  for {set steps 0} {$steps < 5000} {incr steps} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return $flops
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> index
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      set input ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          set input $other
        }
      }
      set net [$input getNet]
    }
  }
  stop "chain to $end does not end"
}
set chains {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_flops "scan_out\[$index\]"]
  lappend chains $flops
  lappend lengths [llength $flops]
}
set shortest [tcl::mathfunc::min {*}$lengths]
say "top chains of $lengths flops, shortest $shortest"

set reach [expr {round($spare_reach * $micron)}]
set taken_chains {}
set planned [dict create]
proc room {net} {
  global planned
  set extra [expr {[dict exists $planned [$net getName]] ? [dict get $planned [$net getName]] : 0}]
  return [expr {[loads $net] + $extra < 8}]
}
proc plan_load {net} {
  global planned
  dict incr planned [$net getName]
}

# Tell whether a pin can be reached from Metal2
# A pin is open when a via to Metal2 fits over its Metal1 shape on some
# Metal2 track, clear of the other nets' Metal2 and its spacing. The site's
# tie nets do not count, since their wires go with the edit.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set track_grid [$block findTrackGrid $metal2]
set track_xs [$track_grid getGridX]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc metal2_near {box site} {
  global block shape shapes
  set found {}
  foreach net [$block getNets] {
    if {[string match "spare_${site}_low_*" [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {[$bounds xMax] < [lindex $box 0] || [$bounds xMin] > [lindex $box 2] ||
        [$bounds yMax] < [lindex $box 1] || [$bounds yMin] > [lindex $box 3]} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "Metal2" && [[$via getTopLayer] getName] ne "Metal2")} continue
      } elseif {[$shape getTechLayer] ne [[ord::get_db_tech] findLayer Metal2]} {
        continue
      }
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}
proc pin_open {iterm site} {
  global micron track_xs
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set box [$inst getBBox]
  set obstacles [metal2_near [list [expr {[$box xMin] - 2 * $micron}] [expr {[$box yMin] - 2 * $micron}] \
    [expr {[$box xMax] + 2 * $micron}] [expr {[$box yMax] + 2 * $micron}]] $site]
  set half_x [expr {round(0.1 * $micron)}]
  set half_y [expr {round(0.15 * $micron)}]
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach geometry [$pin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      set x1 [$rect xMin]
      set x2 [$rect xMax]
      set y1 [$rect yMin]
      set y2 [$rect yMax]
      foreach x $track_xs {
        if {$x < $x1 + 50 || $x > $x2 - 50} continue
        for {set y [expr {$y1 + 100}]} {$y <= $y2 - 100} {incr y 50} {
          set clear 1
          foreach obstacle $obstacles {
            lassign $obstacle a b c d
            if {$a < $x + $half_x && $c > $x - $half_x && $b < $y + $half_y && $d > $y - $half_y} {
              set clear 0
              break
            }
          }
          if {$clear} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Take the first cell of a site whose pins are open
# Each choice names a kind, a copy and the pins that the edit wires.
proc pick {site role choices} {
  global block used
  foreach choice $choices {
    lassign $choice kind copy pins
    set inst [$block findInst spare_${site}_${kind}_$copy]
    if {$inst eq "NULL" || $inst in $used} continue
    set blocked {}
    foreach pin $pins {
      if {![pin_open [$inst findITerm $pin] $site]} {
        lappend blocked $pin
      }
    }
    if {![llength $blocked]} {
      say "$role: [$inst getName]"
      return [list $inst $kind]
    }
    say "$role: [$inst getName] passed over, pins $blocked shut in on Metal2"
  }
  stop "$role: no cell of site $site with open pins"
}

# Rewire the spares
# Every net whose pins change is listed, and its wires go, so that only
# these nets are routed anew.
set changed [dict create]
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
proc wire {inst pin net} {
  global kept
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
set kept {}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    stop "net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}
set used {}

# Finish the edit
# The marks of the spares and ties come back, the changed nets lose their
# wires, and the plan is written: changed nets, used cells and sites, and
# the scan segments with each new flop after the neighbour that now drives
# it (insertions as {segment neighbour flop}).
proc eco_finish {used_sites insertions} {
  global block eco changed kept used
  foreach object [lsort -unique $kept] {
    $object setDoNotTouch 1
  }
  set count 0
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  say "[llength $used] spare cells used: [join [lmap inst $used {$inst getName}] {, }]"
  say "$count nets changed, their wires removed"
  set plan [open $eco/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] {
    puts $plan $name
  }
  close $plan
  set plan [open $eco/used_cells.txt w]
  foreach inst $used {
    puts $plan [$inst getName]
  }
  close $plan
  set plan [open $eco/used_sites.txt w]
  puts $plan [lsort -unique -integer $used_sites]
  close $plan
  set segments [open $::env(ECO_START_SEGMENTS)]
  set lines [split [string trimright [read $segments] "\n"] "\n"]
  close $segments
  foreach insertion $insertions {
    lassign $insertion index first flop
    set at [lsearch -exact $lines "$index $first"]
    if {$at < 0} {
      stop "segment file has no $first in segment $index"
    }
    set lines [linsert $lines [expr {$at + 1}] "$index $flop"]
  }
  set segments [open $eco/scan_segments.txt w]
  puts $segments [join $lines "\n"]
  close $segments
  write_db $eco/1_edit.odb
  write_def $eco/1_edit.def
  say "edit written to $eco/1_edit.odb"
}
