# ECO 1 netlist edit on the released top

# Read the released database and its timing
read_db $::env(ECO_START_DB)
set eco $::env(ECO_BUILD)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] .. common corners.tcl]
source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]
read_spef $::env(ECO_START_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

proc say {message} {
  puts "eco1: $message"
}
proc stop {message} {
  puts "eco1: FAIL, $message"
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

# Find the head register's record bits and the port handshake
set head_valid [$block findInst {u_out_queue.cand_valid$_DFFE_PP0P_}]
if {$head_valid eq "NULL"} {
  stop "no output queue valid register"
}
set flag_bits {x 3 uv 4}
set flag_nets [dict create]
foreach {flag bit} $flag_bits {
  set inst [$block findInst "u_out_queue.head_low\[$bit\]\$_DFF_PP0_"]
  if {$inst eq "NULL"} {
    stop "no head register bit $bit"
  }
  dict set flag_nets $flag [[$inst findITerm Q] getNet]
  say "record bit $bit ($flag): [$inst getName] at [um [lindex [inst_centre $inst] 0]], [um [lindex [inst_centre $inst] 1]] um"
}
set valid_net [[$head_valid findITerm Q] getNet]
set ready_net [[$block findBTerm cand_ready] getNet]
say "cand_valid from [$head_valid getName], cand_ready from the port net [$ready_net getName]"

# Find the STATUS write decode and the address decode
# The three sticky bits share one write select, which a NAND2 with the bit's
# write data feeds into the bit's next state. The select's gate has one input
# from the address registers alone, the STATUS address not matched.
set select ""
foreach index {0 1 2} {
  set inst [$block findInst "u_regs.status_sticky\[$index\]\$_DFF_PP0_"]
  if {$inst eq "NULL"} {
    stop "no sticky status register $index"
  }
  set nets {}
  set next [driver [[$inst findITerm D] getNet]]
  foreach input [[$next getInst] getITerms] {
    if {![$input isInputSignal]} continue
    set gate [driver [$input getNet]]
    if {$gate eq "NULL" || [master_of $gate] ne "sg13g2_nand2_1"} continue
    foreach leg [[$gate getInst] getITerms] {
      if {[$leg isInputSignal]} {
        lappend nets [[$leg getNet] getName]
      }
    }
  }
  if {$index == 0} {
    set select $nets
  } else {
    set kept {}
    foreach name $select {
      if {$name in $nets} {
        lappend kept $name
      }
    }
    set select $kept
  }
}
if {[llength $select] != 1} {
  stop "the sticky bits share [llength $select] write select nets ($select)"
}
set write_select [$block findNet [lindex $select 0]]
set select_gate [driver $write_select]
say "STATUS write select: net [$write_select getName], from [pin_name $select_gate] ([master_of $select_gate])"
if {[master_of $select_gate] ne "sg13g2_nor2_1"} {
  stop "the write select comes from [master_of $select_gate], not a NOR2"
}
set address_miss ""
foreach input [[$select_gate getInst] getITerms] {
  if {![$input isInputSignal]} continue
  set registers [fanin_registers [$input getNet]]
  set others [lsearch -all -inline -not -glob $registers {u_apb_bridge.acc_addr*}]
  if {[llength $others] == 0 && [llength $registers] == 12} {
    set address_miss [$input getNet]
  }
}
if {$address_miss eq ""} {
  stop "no input of the write select decodes the address alone"
}
say "STATUS address not matched: net [$address_miss getName], from the 12 address registers alone"

# Find the access registers
proc register_net {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no register $name"
  }
  return [[$inst findITerm Q] getNet]
}
set access_valid [register_net {u_apb_bridge.acc_valid$_DFF_PP0_}]
set access_write [register_net {u_apb_bridge.acc_write$_DFF_PP0_}]
set wdata_nets [dict create x [register_net {u_apb_bridge.acc_wdata[5]$_DFF_PP0_}] uv [register_net {u_apb_bridge.acc_wdata[6]$_DFF_PP0_}]]
set read_bits {x 5 uv 6}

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

# Choose the sites
# The sticky logic and flop of each bit stand at a site beside the register
# file's decode, and both delivery terms at one site beside the output
# queue. Of the nearest sites, the first choice that leaves every cell within
# the reach of a complete site is taken.
set decode_place [centre $select_gate]
set queue_place [inst_centre $head_valid]
set ready_load [lindex [$ready_net getITerms] 0]
set queue_points [list $queue_place [centre $ready_load] \
  [centre [driver [dict get $flag_nets x]]] [centre [driver [dict get $flag_nets uv]]]]
set queue_place [list [expr {([lindex $queue_points 0 0] + [lindex $queue_points 1 0] + [lindex $queue_points 2 0] + [lindex $queue_points 3 0]) / 4}] \
  [expr {([lindex $queue_points 0 1] + [lindex $queue_points 1 1] + [lindex $queue_points 2 1] + [lindex $queue_points 3 1]) / 4}]]
set register_near [nearest_sites $decode_place 4 {}]
set choices {}
for {set first 0} {$first < [llength $register_near]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $register_near]} {incr second} {
    set pair [list [lindex $register_near $first] [lindex $register_near $second]]
    foreach queue_site [nearest_sites $queue_place 3 $pair] {
      set cost [expr {[distance [dict get $site_places [lindex $pair 0]] $decode_place] + \
        [distance [dict get $site_places [lindex $pair 1]] $decode_place] + \
        [distance [dict get $site_places $queue_site] $queue_place]}]
      lappend choices [list $cost $pair $queue_site]
    }
  }
}
set chosen ""
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice cost pair queue_site
  set reach [reach_without [concat $pair $queue_site]]
  say [format "sites %s and %s with %s: %s um of distance, farthest cell %s um from a site left" \
    [lindex $pair 0] [lindex $pair 1] $queue_site [um $cost] [um $reach]]
  if {$reach <= $spare_reach * $micron} {
    set chosen $choice
    break
  }
}
if {$chosen eq ""} {
  stop "no choice of sites keeps the reach"
}
lassign $chosen cost register_sites queue_site
foreach flag {x uv} register_site $register_sites {
  dict set register_of $flag $register_site
  dict set queue_of $flag $queue_site
  say [format "%s: register site %s (%s um from the decode), delivery site %s (%s um from the queue)" $flag \
    $register_site [um [distance [dict get $site_places $register_site] $decode_place]] \
    $queue_site [um [distance [dict get $site_places $queue_site] $queue_place]]]
}

# Find the read path's legs
# The read register's D comes through buffers from a NAND whose inputs are
# the legs of the read mux, each low when its term reads 1. The new term
# enters on the leg with the most slack, through an AND2 with its inverted
# read, so that a read of STATUS with the bit set drives that leg low.
set leg_margin [expr {0.3 + 0.4}]
foreach {flag bit} $read_bits {
  set inst [$block findInst "u_regs.acc_rdata\[$bit\]\$_DFF_PP0_"]
  if {$inst eq "NULL"} {
    stop "no read register bit $bit"
  }
  set net [[$inst findITerm D] getNet]
  set gate [driver $net]
  while {[string match sg13g2_buf_* [master_of $gate]]} {
    set net [[[$gate getInst] findITerm A] getNet]
    set gate [driver $net]
  }
  if {![string match sg13g2_nand* [master_of $gate]]} {
    stop "acc_rdata\[$bit\] is read through [master_of $gate], not a NAND"
  }
  set best ""
  foreach input [[$gate getInst] getITerms] {
    if {![$input isInputSignal]} continue
    set slack [net_slack [$input getNet]]
    say [format "read bit %d: leg %s, net %s, slack %.3f ns" $bit [pin_name $input] [[$input getNet] getName] $slack]
    if {$best eq "" || $slack > $best_slack} {
      set best $input
      set best_slack $slack
    }
  }
  if {$best_slack < $leg_margin} {
    stop [format "read bit %d: best leg has %.3f ns, under %.3f" $bit $best_slack $leg_margin]
  }
  dict set leg_pin $flag $best
  say [format "read bit %d: enters at %s with %.3f ns of slack" $bit [pin_name $best] $best_slack]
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
lassign [tree_leaves [[[$block findInst {u_regs.status_sticky[0]$_DFF_PP0_}] findITerm RESET_B] getNet]] reset_root reset_leaves
lassign [tree_leaves [[[$block findInst {u_regs.status_sticky[0]$_DFF_PP0_}] findITerm SCE] getNet]] scan_root scan_leaves
say "core reset tree from net [$reset_root getName], [llength $reset_leaves] leaves; scan_en tree from net [$scan_root getName], [llength $scan_leaves] leaves"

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

# Choose each flop's place in a chain, clock, reset and scan_en
# The flop goes between two neighbours of one of the shortest chains within
# reach of its site, best between two on one ungated leaf with room, whose
# clock it then shares, so that the shift path has no skew to hold against.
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
foreach flag {x uv} {
  set site [dict get $register_of $flag]
  set place [dict get $site_places $site]
  set best ""
  for {set index 0} {$index < 16} {incr index} {
    if {[lindex $lengths $index] != $shortest || $index in $taken_chains} continue
    set flops [lindex $chains $index]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set first [lindex $flops $position]
      set second [lindex $flops [expr {$position + 1}]]
      set detour [expr {[distance [inst_centre $first] $place] + [distance [inst_centre $second] $place]}]
      if {[distance [inst_centre $first] $place] > $reach || [distance [inst_centre $second] $place] > $reach} continue
      set clock [[$first findITerm CLK] getNet]
      set shared [expr {$clock eq [[$second findITerm CLK] getNet] && [room $clock] && [ungated $clock]}]
      set score [expr {$detour + ($shared ? 0 : 1000 * $micron)}]
      if {$best eq "" || $score < $best_score} {
        set best [list $index $position $first $second $shared]
        set best_score $score
      }
    }
  }
  if {$best eq ""} {
    stop "$flag: no shortest chain passes within reach of site $site"
  }
  lassign $best index position first second shared
  lappend taken_chains $index
  dict set chain_of $flag $best
  say [format "%s: chain %d between %s and %s (positions %d and %d of %d), %s um of detour%s" $flag $index \
    [$first getName] [$second getName] $position [expr {$position + 1}] [lindex $lengths $index] [um $best_score] \
    [expr {$shared ? ", sharing their clock leaf" : ""}]]

  # Take the clock leaf
  set clock [[$first findITerm CLK] getNet]
  if {!$shared} {
    set clock ""
    foreach inst [$block getInsts] {
      if {![is_flop $inst]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || ![room $net] || ![ungated $net]} continue
      set gap [distance [inst_centre $inst] $place]
      if {$clock eq "" || $gap < $clock_gap} {
        set clock $net
        set clock_gap $gap
      }
    }
    if {$clock eq ""} {
      stop "$flag: no ungated clock leaf with room"
    }
  }
  dict set clock_of $flag $clock
  plan_load $clock
  say "$flag: clock leaf [$clock getName], [loads $clock] loads, driven by [pin_name [driver $clock]]"

  # Take the reset and scan_en leaves
  foreach {pin leaves what} [list RESET_B $reset_leaves reset SCE $scan_leaves scan_en] {
    set chosen ""
    foreach candidate [list $first $second] {
      set net [[$candidate findITerm $pin] getNet]
      if {[room $net] && $net in $leaves} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [nearest_leaf $leaves $place]
    }
    if {$chosen eq ""} {
      stop "$flag: no $what leaf with room"
    }
    dict set ${what}_of $flag $chosen
    plan_load $chosen
    say "$flag: $what leaf [$chosen getName], [loads $chosen] loads"
  }
}

# Pick the shared signals' copies
set register_place [dict get $site_places [dict get $register_of x]]
set decode_nets [dict create \
  valid [nearest_copy $access_valid $register_place "acc_valid"] \
  write [nearest_copy $access_write $register_place "acc_write"]]
foreach flag {x uv} {
  set place [dict get $site_places [dict get $register_of $flag]]
  dict set wdata_copy $flag [nearest_copy [dict get $wdata_nets $flag] $place "$flag write data"]
  set place [dict get $site_places [dict get $queue_of $flag]]
  dict set queue_copy $flag valid [nearest_copy $valid_net $place "$flag cand_valid"]
  dict set queue_copy $flag ready [nearest_copy $ready_net $place "$flag cand_ready" 0.0]
  dict set queue_copy $flag flag [nearest_copy [dict get $flag_nets $flag] $place "$flag record bit"]
}
foreach net [list $write_select $address_miss] {
  set slack [net_slack $net]
  say [format "net %s, slack %.3f ns" [$net getName] $slack]
  if {$slack < 0.3} {
    stop "[$net getName] is within 0.3 ns of its limit"
  }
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

# Decode the STATUS read once
set read_site [dict get $register_of x]
set read_status [new_net eco1_status_read]
lassign [pick $read_site "STATUS read decode" {{nor2 0 {A B Y}} {nor3 0 {A B C Y}}}] decode kind
wire $decode A [dict get $decode_nets write]
wire $decode B $address_miss
if {$kind eq "nor3"} {
  wire $decode C $address_miss
}
wire $decode Y $read_status
lappend used $decode

foreach flag {x uv} {
  set site [dict get $register_of $flag]
  set queue_site [dict get $queue_of $flag]

  # Form the delivery of a flagged record
  # The second bit takes a NAND3 and an inverter where the AND3 is gone.
  lassign [pick $queue_site "$flag delivery" {{and3 0 {A B C X}} {nand3 0 {A B C Y}}}] cell kind
  set delivered [new_net eco1_${flag}_delivered[expr {$kind eq "and3" ? "" : "_n"}]]
  set delivered_far [new_net eco1_${flag}_delivered_buffered]
  wire $cell A [dict get $queue_copy $flag valid]
  wire $cell B [dict get $queue_copy $flag ready]
  wire $cell C [dict get $queue_copy $flag flag]
  if {$kind eq "and3"} {
    wire $cell X $delivered
    lassign [pick $queue_site "$flag delivery buffer" {{bufx4 0 {A X}} {buf 0 {A X}}}] buffer kind
    wire $buffer A $delivered
    wire $buffer X $delivered_far
  } else {
    wire $cell Y $delivered
    lassign [pick $queue_site "$flag delivery inverter" {{invx4 0 {A Y}} {inv 0 {A Y}} {inv 1 {A Y}}}] buffer kind
    wire $buffer A $delivered
    wire $buffer Y $delivered_far
  }
  lappend used $cell $buffer

  # Hold, clear and set the bit
  set state [new_net eco1_${flag}_overflow]
  set clear_n [new_net eco1_${flag}_clear_n]
  set next_n [new_net eco1_${flag}_next_n]
  set next [new_net eco1_${flag}_next]
  lassign [pick $site "$flag clear" {{nand2 0 {A B Y}} {nand3 0 {A B C Y}}}] cell kind
  wire $cell A $write_select
  wire $cell B [dict get $wdata_copy $flag]
  if {$kind eq "nand3"} {
    wire $cell C [dict get $wdata_copy $flag]
  }
  set clear_cell $kind
  wire $cell Y $clear_n
  lassign [pick $site "$flag next state" {{aoi 0 {A1 A2 B1 Y}}}] merge kind
  wire $merge A1 $state
  wire $merge A2 $clear_n
  wire $merge B1 $delivered_far
  wire $merge Y $next_n
  lassign [pick $site "$flag next state inverter" {{inv 0 {A Y}} {inv 1 {A Y}} {invx4 0 {A Y}}}] invert kind
  wire $invert A $next_n
  wire $invert Y $next
  lappend used $cell $merge $invert

  # Clock, reset and chain the flop
  lassign [dict get $chain_of $flag] index position first second shared
  lassign [pick $site "$flag flop" {{flop 0 {CLK D RESET_B SCD SCE Q}} {flop 1 {CLK D RESET_B SCD SCE Q}}}] flop kind
  set chain_net [[$second findITerm SCD] getNet]
  wire $flop D $next
  wire $flop CLK [dict get $clock_of $flag]
  wire $flop RESET_B [dict get $reset_of $flag]
  wire $flop SCE [dict get $scan_en_of $flag]
  wire $flop SCD $chain_net
  wire $flop Q $state
  wire $second SCD $state
  lappend used $flop
  dict set chained $flag [list $index [$first getName] [$flop getName]]

  # Enter the read path
  set read_n [new_net eco1_${flag}_read_term]
  set leg [new_net eco1_${flag}_read_leg]
  set pin [dict get $leg_pin $flag]
  set old_leg [$pin getNet]
  set read_choices {{nand3 0 {A B C Y}}}
  if {$clear_cell ne "nand3"} {
    lappend read_choices {and3 0 {A B C X}}
  }
  lassign [pick $site "$flag read" $read_choices] cell kind
  wire $cell A [dict get $decode_nets valid]
  wire $cell B $read_status
  wire $cell C $state
  wire $cell [expr {$kind eq "nand3" ? "Y" : "X"}] $read_n
  if {$kind eq "nand3"} {
    set gate_choices {{and2 0 {A B X}} {mux 0 {A1 S X}} {mux 1 {A1 S X}}}
  } else {
    set gate_choices {{mux 0 {A0 S X}} {mux 1 {A0 S X}}}
  }
  lassign [pick $site "$flag read leg" $gate_choices] gate gate_kind
  if {$gate_kind eq "and2"} {
    wire $gate A $old_leg
    wire $gate B $read_n
  } elseif {$kind eq "nand3"} {
    wire $gate A1 $old_leg
    wire $gate S $read_n
  } else {
    wire $gate A0 $old_leg
    wire $gate S $read_n
  }
  wire $gate X $leg
  wire [$pin getInst] [[$pin getMTerm] getName] $leg
  lappend used $cell $gate
}

# Keep the marks of the spares and ties again
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# Drop the wires of the changed nets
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

# Write the plan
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
puts $plan [lsort -unique -integer [concat [dict values $register_of] [dict values $queue_of]]]
close $plan

# Write the scan segments with the new flops
# Each new flop stands after the neighbour that now drives it.
set segments [open $::env(ECO_START_SEGMENTS)]
set lines [split [string trimright [read $segments] "\n"] "\n"]
close $segments
foreach flag {x uv} {
  lassign [dict get $chained $flag] index first flop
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
