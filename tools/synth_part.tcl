# Partition synthesis

# Take the arguments
# netlist, report folder, then the RTL sources
set top     htf_part
set netlist [lindex $argv 0]
set reports [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the slow libraries and the technology
# The cell library sets the time unit, so it is read before the macro. The
# technology LEF gives the wires of the process in place of the Liberty
# wire load model.
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SLOW_MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Bar cells
# Scan flops come in after the floorplan, so synthesis maps to the plain
# reset flops with Q only, whose scan twins the swap knows. Delay cells are
# left to hold repair, and tristate, hold and probe cells serve nothing here.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_antennanp
}

# Keep registers as written
# Every register of the RTL stays, under its own name and polarity, for the
# register-level equivalence check and the scan chain count.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $top {*}$sources
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(PART_SDC)

# Synthesize
synthesize -stages $reports/stages
report_results > $reports/results.rpt
stat > $reports/stat.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist $netlist
