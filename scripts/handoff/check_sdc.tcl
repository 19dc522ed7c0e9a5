# Plain constraints read back

# Refuse a file that still leans on the sign-off install or the environment
set sdc $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set stream [open $sdc]
set text [read $stream]
close $stream
set leaning {}
foreach pattern {{\msource\M} {signoff} {::env} {\menv\(} {at_mean_arrival} {mean_clock_arrival}} {
  if {[regexp -line -- "^\[^#\]*$pattern" $text line]} {
    lappend leaning [string trim $line]
  }
}
if {[llength $leaning]} {
  puts "sdc check: FAIL, $sdc still needs its sources: [join $leaning {; }]"
  exit 1
}

# Clear the Tcl path and the mode switch
# The sign-off install must not be reachable, and no mode may be chosen but
# the one written into the file.
set ::auto_path {}
unset -nocomplain ::env(SIGNOFF_MODE) ::env(PART_VIEWS) ::clock_tree_built

# Read the final layout at the slow corner
set ::env(CORNERS) slow
read_db $::env(HANDOFF_DB)
set cell [[ord::get_db_block] getName]
source [file dirname [info script]]/../../flow/common/corners.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the plain file and keep its messages
with_output_to_variable output {read_sdc $sdc}
set complaints {}
foreach line [split $output \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line] || [regexp -nocase {^(warning|error)} $line]} {
    lappend complaints $line
  }
}
foreach line $complaints {
  puts "sdc check: $line"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# Compare with the source constraints
set reference [open $::env(HANDOFF_SLACK)]
lassign [gets $reference] source_setup source_hold
close $reference
set setup_change [expr {abs($setup - $source_setup)}]
set hold_change [expr {abs($hold - $source_hold)}]
puts [format "sdc check: %s %s slow, worst setup slack %.4f ns from the source, %.4f ns from %s" \
  $cell $mode $source_setup $setup [file tail $sdc]]
puts [format "sdc check: %s %s slow, worst hold slack %.4f ns from the source, %.4f ns from %s" \
  $cell $mode $source_hold $hold [file tail $sdc]]
if {[llength $complaints] || $setup_change > 0.0005 || $hold_change > 0.0005} {
  puts "sdc check: $cell $mode FAIL, [llength $complaints] messages, slacks differ by [format %.4f $setup_change] and [format %.4f $hold_change] ns"
  exit 1
}
puts "sdc check: $cell $mode PASS"
