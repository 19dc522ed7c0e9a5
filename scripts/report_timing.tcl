# Timing of a routed level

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

# Report the worst paths
set report $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: %s %s setup %.3f ns, hold %.3f ns, paths in %s" $mode $corner $setup $hold $report]
if {$setup < 0.0 || $hold < 0.0} {
  puts "timing: $mode $corner FAIL, negative slack"
  exit 1
}
