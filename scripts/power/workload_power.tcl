# Workload power of the top's own cells

# Check the inputs
set missing {}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_VCD)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "power: missing input $file"
  }
  exit 1
}
set out $::env(POWER_OUT)
file mkdir $out

# Read the netlist at the typical corner
# The partitions and SRAMs are read as boxes from their typical views.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design naivasha_htf
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Annotate the window's activity
read_vcd -scope htf_tb/dut $::env(POWER_VCD)
report_activity_annotation > $out/annotation.rpt
set annotation [read [set channel [open $out/annotation.rpt]]]
close $channel
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]
    || $unannotated > 0} {
  puts "power: FAIL, the window does not annotate every pin:"
  puts $annotation
  exit 1
}
puts "power: $annotated pins annotated from the window"

# Sum a power report's rows, in W
proc power_rows {text} {
  set sums {0.0 0.0 0.0 0.0}
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 0]]} continue
    set sums [lmap sum $sums value [lrange $fields 0 3] {expr {$sum + $value}}]
  }
  return $sums
}

# Report the design and its boxes
report_power -digits 6 > $out/design.rpt
set design [read [set channel [open $out/design.rpt]]]
close $channel
set total ""
foreach line [split $design \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
    set total [list $internal $switching $leakage $sum]
  }
}
set boxes [get_cells -filter "ref_name == htf_part || ref_name =~ RM_IHPSG13_*"]
report_power -instances $boxes -digits 8 > $out/boxes.rpt
set boxed [read [set channel [open $out/boxes.rpt]]]
close $channel
if {$total eq "" || [llength $boxes] != 8} {
  puts "power: FAIL, no design total or [llength $boxes] boxes in place of 8"
  exit 1
}

# Give the top's own cells
lassign [lmap all $total box [power_rows $boxed] {expr {$all - $box}}] internal switching leakage sum
puts [format "power: top's own cells %.3f mW (internal %.3f mW, switching %.4f mW, leakage %.2f uW)" \
  [expr {$sum * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e6}]]
puts [format "power: whole netlist %.3f mW, boxes %.3f mW, reports in %s" \
  [expr {[lindex $total 3] * 1e3}] [expr {([lindex $total 3] - $sum) * 1e3}] $out]
