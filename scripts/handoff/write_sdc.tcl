# Plain constraints of one mode

# Check the inputs
set mode $::env(HANDOFF_MODE)
set missing {}
foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(SLOW_LIBS)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "write sdc: missing inputs $missing"
  exit 1
}

# Read the final layout at the slow corner
# The port budgets refer to the register nearest the mean clock arrival, so
# the wires are read before the constraints, as in sign-off's timing.
set ::env(CORNERS) slow
read_db $::env(HANDOFF_DB)
set cell [[ord::get_db_block] getName]
source [file dirname [info script]]/../../flow/common/corners.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the source constraints in the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "write sdc: %s %s from %s, worst setup slack %.4f ns, worst hold slack %.4f ns" \
  $cell $mode $::env(HANDOFF_SDC) $setup $hold]

# Write the plain file and the slacks it must reproduce
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
write_sdc -digits 6 $out
set reference [open $::env(HANDOFF_SLACK) w]
puts $reference [format "%.6f %.6f" $setup $hold]
close $reference
puts "write sdc: written to $out"
