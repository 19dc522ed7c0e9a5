# Worst paths through named nets

# Check the inputs
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set missing {}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "timing: missing input $file"
  }
  puts "timing: $mode $corner FAIL, [llength $missing] inputs missing"
  exit 1
}

# Read the layout at one corner
# Each mode and corner runs in a session of its own, as sign-off times them,
# because a generated clock's latency mixes corners in a shared session.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Report the worst paths through named nets
# REPORT_THROUGH names a file of nets, such as the ones that a metal-only
# change created or cut. A named net that the layout lacks fails the run.
set report $::env(REPORT_OUT)
if {![file exists $::env(REPORT_THROUGH)]} {
  puts "timing: $mode $corner FAIL, missing input $::env(REPORT_THROUGH)"
  exit 1
}
set channel [open $::env(REPORT_THROUGH)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set through [open $report w]
set lacking 0
set negative 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "timing: $mode $corner, net $name missing"
    incr lacking
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$pins eq ""} {
    set pins [get_ports -quiet -of_objects $net]
  }
  set found {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend found [format "%.3f" [expr {[$path slack] * 1e9}]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
    } else {
      lappend found "untimed" "" ""
    }
  }
  lassign $found setup_slack setup_from setup_to hold_slack hold_from hold_to
  foreach slack [list $setup_slack $hold_slack] {
    if {[string is double -strict $slack] && $slack < 0.0} {
      incr negative
    }
  }
  puts $through [format "%-44s setup %8s %s -> %s" $name $setup_slack $setup_from $setup_to]
  puts $through [format "%-44s hold  %8s %s -> %s" "" $hold_slack $hold_from $hold_to]
}
close $through
puts "timing: $mode $corner, worst paths through [llength $names] named nets in $report"
if {$lacking || $negative} {
  puts "timing: $mode $corner FAIL, $lacking named nets missing, $negative negative slacks"
  exit 1
}
