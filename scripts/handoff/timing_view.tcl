# Timing view of the top at one corner

# Check the inputs
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  puts "timing view: name one corner, not $corner"
  exit 1
}
set missing {}
foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env([string toupper $corner]_LIBS)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "timing view: missing inputs $missing"
  exit 1
}

# Read the final layout at the corner
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output delays.
read_db $::env(HANDOFF_DB)
set cell [[ord::get_db_block] getName]
source [file dirname [info script]]/../../flow/common/corners.tcl
read_spef $::env(HANDOFF_SPEF)
puts "timing view: $cell at $corner with $::env(HANDOFF_SPEF)"

# Read the functional constraints without the port drivers
# The view would count the drivers into each arc, so the constraints leave
# them out while views are written.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(TOP_VIEWS) 1
read_sdc $::env(HANDOFF_SDC)

# Write the view
set lib $::env(HANDOFF_LIB)
file mkdir [file dirname $lib]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $lib
puts [format "timing view: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns, written to %s" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min] $lib]
