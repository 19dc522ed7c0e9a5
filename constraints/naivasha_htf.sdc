# Naivasha-HTF top constraints

# Select the mode
# SIGNOFF_MODE names func, mbist or shift. TOP_VIEWS is set while the top's
# own timing views are written, so that the chip's drivers are not counted
# into the view's arcs.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift}} {
  error "unknown mode $mode"
}
set views [expr {[info exists ::env(TOP_VIEWS)] && $::env(TOP_VIEWS) eq "1"}]

# Core clock
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
# In shift the APB side runs from clk through the clock multiplexer, so pclk is
# not created there.
if {$mode ne "shift"} {
  create_clock -name pclk -period 20.0 [get_ports pclk]
  set_clock_uncertainty -setup 0.26 [get_clocks pclk]
  set_clock_uncertainty -hold 0.05 [get_clocks pclk]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold scan_mode for the mode, which selects the APB clock and bypasses the
# reset synchronizers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
}

# Keep scan_en low in the functional modes. It stays free in shift, so that both
# shift and capture are timed at the shift clock.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Memory BIST
# Hold the enables of the march engines, which select the macros' BIST ports,
# off in func and on in mbist. The partitions' run request is left free: it
# feeds only registers, and the top's engines start one cycle after it.
set bist_enables [get_pins {u_bist_ctrl.u_*_march.enable_*/Q}]
if {$mode eq "func"} {
  set_case_analysis 0 $bist_enables
} elseif {$mode eq "mbist"} {
  set_case_analysis 1 $bist_enables
}

# Drivers and loads
if {!$views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set data_outputs [get_ports {cand_data[*] cand_valid hit_ready seed_ready}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail}]
set_load 0.010 $data_outputs
set_load 0.020 $apb_outputs
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Data buses
set data_inputs [get_ports {cand_ready hit_data[*] hit_valid seed_data[*] seed_valid}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.5 $data_inputs
set_input_delay {*}$core_edge -min 0.0 $data_inputs
set_output_delay {*}$core_edge -max 3.5 $data_outputs
set_output_delay {*}$core_edge -min 0.0 $data_outputs

# APB and BIST status
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
if {$mode eq "shift"} {
  set apb_edge $core_edge
} else {
  set apb_edge [at_mean_arrival pclk]
}
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan
# Outside shift the scan ports carry no data, so they get the data buses' budget
# only to keep every port constrained.
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
  set scan_budget 20.0
  lappend scan_inputs [get_ports scan_en]
} else {
  set scan_budget 3.5
}
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous inputs, asserted at once and released through
# synchronizers. Bound their spread and leave the release to the synchronizers.
# In shift the synchronizers are bypassed and the tester drives both resets in
# step with clk to every flop of both levels, so there they are timed as scan
# inputs instead.
set resets [get_ports {rst_n presetn}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max $scan_budget $resets
  set_input_delay {*}$core_edge -min 0.0 $resets
} else {
  set_max_delay 8.0 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}

# Sampled index
# The samples of the X bank's sampled index change only
# while hits load, and no seed is in its lookup steps during a load or in the
# two cycles after it (an assertion in the top's RTL checks this), so their
# paths to the lookup registers have two cycles. Shift mode times them as
# single-cycle paths at its own period.
if {$mode ne "shift"} {
  set index_regs [get_cells {u_hit_buffer.u_x_samples.sample*}]
  set lookup_regs [get_cells {u_hit_buffer.u_x_samples.lookup_first* u_hit_buffer.u_x_samples.lookup_end*}]
  set_multicycle_path 2 -setup -from $index_regs -to $lookup_regs
  set_multicycle_path 1 -hold -from $index_regs -to $lookup_regs
}

# Clock crossings
# The APB bridge moves its request and acknowledge through synchronizers and
# holds address and data stable across the handshake, so each crossing is
# bounded rather than timed as a single-cycle path.
if {$mode ne "shift"} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
