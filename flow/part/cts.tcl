# Partition clock tree

set build $::env(PART_BUILD)
set flow  [file dirname [info script]]

# Read the placement
read_db $build/3_place.odb
source $flow/../common/corners.tcl
read_sdc $::env(PART_SDC)
source $flow/stages.tcl
set_routing_layers -signal Metal2-Metal5

# Buffer the input ports again
buffer_input_ports
detailed_placement

# Build the tree from the clock pin
# Liberty's fanout limit of 8 binds the clock cells too, so the leaf clusters
# hold at most 8 sinks. The macro clock pins stay behind their two clock
# gates and get their branches from there. Cells of the tree stand at most
# 400 um apart, since at closer distances the builder chained buffers up the
# core and nearly doubled the latency.
# The tree is balanced with no skew on purpose, which the port budgets
# cannot follow, and the repairs keep it. A bound of 0.2 ns left the builder
# that skew to spend on every timed path, the BIST run request's included,
# and it built 710 buffers where a balanced tree takes about 370.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0
set_propagated_clock [all_clocks]

# Clock the macros early
source $flow/macro_clock.tcl

# Read the constraints behind the tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
report_clock_skew -scenes slow
report_stage tree

# Repair setup
repair_timing -setup -setup_margin 0.3
detailed_placement

# Pad the macro inputs for hold
# The tree gives the real clock slew now, in place of the stand-in slew of
# placement.
estimate_parasitics -placement
repair_hold 0.3
detailed_placement
check_placement

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -scenes slow > $build/reports/4_cts_skew.rpt
report_clock_skew -scenes fast >> $build/reports/4_cts_skew.rpt
report_stage cts

# Save the tree
global_connect
write_db $build/4_cts.odb
write_def $build/4_cts.def
