# Flat timing across the hierarchy

# Check the inputs
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat timing: mode $mode, $corner corner"
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name (not set)"
  } elseif {![file exists $::env($name)]} {
    lappend missing $::env($name)
  }
}
if {![info exists ::env(FLAT_LIBS)] || $::env(FLAT_LIBS) eq ""} {
  lappend missing "FLAT_LIBS (not set)"
} else {
  foreach lib $::env(FLAT_LIBS) {
    if {![file exists $lib]} {
      lappend missing $lib
    }
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "flat timing: missing input $file"
  }
  puts "flat timing: $mode FAIL, [llength $missing] inputs missing"
  exit 1
}

# Read the corner
# Each mode and corner runs in a session of its own, as sign-off times them.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read and link both levels
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design naivasha_htf
puts "flat timing: linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PART_NETLIST)"

# Find the partition instances
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "htf_part"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  puts "flat timing: $mode FAIL, [llength $partitions] partition instances ($partitions), expected 4"
  exit 1
}

# Read the corner's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}
puts "flat timing: parasitics of the top from $::env(FLAT_TOP_SPEF)"
puts "flat timing: parasitics of $partitions from $::env(FLAT_PART_SPEF)"
report_parasitic_annotation

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Report the corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set failing [expr {$setup < 0.0 || $hold < 0.0}]
puts [format "flat timing: %-5s %-4s setup %8.3f ns  hold %8.3f ns  %s" \
  $mode $corner $setup $hold [expr {$failing ? "MISS" : "pass"}]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# Give the verdict
if {$failing} {
  puts "flat timing: $mode $corner FAIL"
  exit 1
}
puts "flat timing: $mode $corner PASS"
