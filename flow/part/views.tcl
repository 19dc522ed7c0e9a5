# Partition views for the top

# Read the routed design at one corner
# Each corner's view is written in a session of its own, because a session
# with several corners gives the fast view the slow clock-to-output delays.
# The constraints are read without the port drivers, which would else be
# counted into every arc of the view.
set build $::env(PART_BUILD)
set flow  [file dirname [info script]]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: name one corner, not $corner"
}
read_db $build/final.odb
source $flow/../common/corners.tcl
set ::clock_tree_built 1
set ::env(PART_VIEWS) 1
read_sdc $::env(PART_SDC)

# Read the corner's extracted wires
# The views take the parasitics that the hand-off and the reports use, which
# are extracted as sign-off extracts them.
read_spef $::env(VIEWS_SPEF)

# Write the timing view
set views $build/views
file mkdir $views
write_timing_model -library_name htf_part_$corner -cell_name htf_part $views/htf_part_$corner.lib
puts [format "views: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/htf_part.lef
}
