# Spare dont_touch check

source [file join [file dirname [file normalize [info script]]] .. flow common spares.tcl]

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "  FAIL  $message"
}

# Read the layout
set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$path eq "" || ![file isfile $path]} {
  puts "dont_touch: FAIL, missing database '$path'"
  exit 1
}
if {[catch {read_db $path} message] || [ord::get_db_block] eq "NULL"} {
  puts "dont_touch: FAIL, cannot read $path ($message)"
  exit 1
}
set block [ord::get_db_block]
puts "dont_touch: reading $path, block [$block getName]"

# Sort the spare cells by kind
# Flops are left unmarked by the flow, so they are only counted. A tie is
# judged by its own mark and by that of the net that it drives.
set kinds [dict create]
foreach {kind master count} $spare_mix {
  dict set kinds $kind {}
}
dict set kinds tie {}
set sites [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> site kind copy] || ![dict exists $kinds $kind]} {
    fault "spare cell $name has no site and kind of the mix"
    continue
  }
  dict lappend kinds $kind $inst
  dict set sites $site 1
}

# Collect the tie nets
set tie_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_low_(\d+)$} $name]} {
    fault "spare net $name is not a tie net"
    continue
  }
  dict set tie_nets $name $net
}
foreach tie [dict get $kinds tie] {
  set driven {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend driven [$iterm getNet]
    }
  }
  if {![llength $driven]} {
    fault "tie [$tie getName] drives no net"
  }
  foreach net $driven {
    dict set tie_nets [$net getName] $net
  }
}
set cells [tcl::mathop::+ 0 {*}[lmap list [dict values $kinds] {llength $list}]]
puts "dont_touch: [dict size $sites] sites, $cells spare cells, [dict size $tie_nets] tie nets"
if {!$cells} {
  fault "no spare cell in [$block getName]"
}

# Count the marks of each kind
set marked_cells 0
set unmarked {}
set notes {flop "not checked, left unmarked by the flow"}
puts [format "  %-9s %6s %7s %9s" kind cells marked unmarked]
dict for {kind members} $kinds {
  set marked 0
  foreach inst $members {
    if {[$inst isDoNotTouch]} {
      incr marked
    } elseif {$kind ne "flop"} {
      lappend unmarked [$inst getName]
    }
  }
  set note [expr {[dict exists $notes $kind] ? "  [dict get $notes $kind]" : ""}]
  puts [format "  %-9s %6d %7d %9d%s" $kind [llength $members] $marked [expr {[llength $members] - $marked}] $note]
  if {$kind ne "flop"} {
    incr marked_cells $marked
  }
}
set marked_nets 0
set unmarked_nets {}
dict for {name net} $tie_nets {
  if {[$net isDoNotTouch]} {
    incr marked_nets
  } else {
    lappend unmarked_nets $name
  }
}
puts [format "  %-9s %6d %7d %9d" "tie nets" [dict size $tie_nets] $marked_nets [llength $unmarked_nets]]

# Name the unmarked
foreach name [lsort -dictionary $unmarked] {
  fault "spare cell $name is not marked dont_touch"
}
foreach name [lsort -dictionary $unmarked_nets] {
  fault "tie net $name is not marked dont_touch"
}

# Give the verdict
proc counted {number thing} {
  return [expr {$number == 1 ? "1 $thing" : "$number ${thing}s"}]
}
if {[llength $faults]} {
  set others [expr {[llength $faults] - [llength $unmarked] - [llength $unmarked_nets]}]
  puts "dont_touch: FAIL, [counted [llength $unmarked] {spare cell}] and [counted [llength $unmarked_nets] {tie net}]\
    unmarked, [counted $others {other fault}], in [$block getName]"
  exit 1
}
puts "dont_touch: PASS, $marked_cells spare cells and $marked_nets tie nets marked in [$block getName]"
