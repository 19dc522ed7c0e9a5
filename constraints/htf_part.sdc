# Partition constraints, htf_part

# Select the mode
# SIGNOFF_MODE names func, mbist or shift. PART_VIEWS is set while the
# partition's own timing views are written, so that the top's drivers are
# not counted into the view's arcs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
  error "htf_part.sdc: unknown mode $mode"
}
set views [expr {[info exists ::env(PART_VIEWS)] && $::env(PART_VIEWS) eq "1"}]

# Core clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Mode settings
# Functional and BIST modes hold the test pins low. bist_run is left free in
# both, because it only feeds the run request register at the partition's
# edge, and that path must be timed. In shift only scan_mode is held, so that
# both the shift paths and the capture paths are timed at the shift period.
if {$mode eq "func" || $mode eq "mbist"} {
  set_case_analysis 0 [get_ports scan_mode] ;# test mode off
  set_case_analysis 0 [get_ports scan_en]   ;# no shift
} else {
  set_case_analysis 1 [get_ports scan_mode] ;# test mode on, macro clocks held off
}

# Port groups
set broadcast_in [get_ports {bc_* prm_* part_id* rst_n}]
set report_out   [get_ports {pk_*}]
set bist_in      [get_ports {bist_run}]
set bist_out     [get_ports {bist_done bist_fail* bist_addr*}]
set scan_in      [get_ports {scan_en scan_in*}]
set scan_out     [get_ports {scan_out*}]

# Drivers and loads
# Every input is driven by a strong buffer of the top, and every output sees
# the top's input buffer and a short stub of wire before its first repeater.
if {!$views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# The top launches bc_* and prm_* from one register at the centre of its
# strip and the partition registers them at its south edge. The worst of
# the four partitions is about 1.5 mm away. At the slow corner, with the
# 5% late derate:
#   launch clock to output                 0.45 ns
#   1.5 mm of repeated Metal4/Metal5 wire  1.70 ns
#   fanout to the four partition pins      0.35 ns
#   clock skew, top strip to partition     0.50 ns
#   sum, rounded up                        3.50 ns outside
# That leaves 8.000 - 3.5 - 0.26 = 4.24 ns inside, where the path is one
# port buffer and the wire to an edge register. part_id is tied at the top
# and rst_n comes from the top's reset synchronizer near the same launch
# point, so both take the same budget. The pk_* outputs come from registers
# and are captured at the top without logic, which mirrors the inputs: 3.5 ns
# outside. The hold side counts the fastest launch at the top (clock to
# output and a short wire at the fast corner): 0.3 ns.
#
# The bist_* ports are levels that change only with every macro enable low
# in the cycles before and after, so no transfer depends on one cycle. They
# run to the BIST controller at the west end of the top strip, up to about
# 4 mm of repeated wire from the farthest partition (4.5 ns), plus clock to
# output and skew: 5.5 ns outside, which leaves 2.24 ns for the edge register
# inside. The scan ports take the top level's scan budget of 20 ns at the
# 40 ns shift period. In func and mbist scan_in only reaches scan data pins
# and scan_out leaves a functional register, so they take the data budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3.5 $broadcast_in
set_input_delay  {*}$outside -min 0.3 $broadcast_in
set_output_delay {*}$outside -max 3.5 $report_out
set_output_delay {*}$outside -min 0.0 $report_out

set_input_delay  {*}$outside -max 5.5 $bist_in
set_input_delay  {*}$outside -min 0.3 $bist_in
set_output_delay {*}$outside -max 5.5 $bist_out
set_output_delay {*}$outside -min 0.0 $bist_out

if {$mode eq "shift"} {
  set scan_budget 20.0
} else {
  set scan_budget 3.5
}
set_input_delay  {*}$outside -max $scan_budget $scan_in
set_input_delay  {*}$outside -min 0.3 $scan_in
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_mode]
set_input_delay  {*}$outside -min 0.3 [get_ports scan_mode]
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out
