# Clock plan of a routed level: macro clock lead and port register spread

# Check the inputs
set corner $::env(REPORT_CORNER)
set missing {}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "clock plan: missing input $file"
  }
  puts "clock plan: $corner FAIL, [llength $missing] inputs missing"
  exit 1
}

# Read the layout at one corner in func
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    puts "clock plan: $::corner FAIL, no clock arrival at $pin"
    exit 1
  }
  return $value
}

# Registers of clk, the macros aside
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $ref] || $ref eq "htf_part"} continue
  dict set registers [get_full_name $pin] [arrival [get_full_name $pin]]
}
if {![dict size $registers]} {
  puts "clock plan: $corner FAIL, no registers of clk"
  exit 1
}
set values [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set out [open $::env(REPORT_OUT) w]
puts $out [format "%-60s %8s %8s" pin arrival lead]
puts [format "clock plan: %s, %d registers of clk, mean %.3f ns, from %.3f to %.3f ns" \
  $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Macro clock pins, each macro's lead on the registers' mean
set leads {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match RM_IHPSG13_* $ref]} continue
  set pins {}
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      lappend pins [get_full_name $pin]
    }
  }
  foreach pin $pins {
    set time [arrival $pin]
    puts $out [format "%-60s %8.3f %8.3f" $pin $time [expr {$mean - $time}]]
    lappend leads [expr {$mean - $time}]
  }
  set times [lmap pin $pins {arrival $pin}]
  puts [format "clock plan: %s, %s %s, clock pins at %.3f to %.3f ns, %.3f to %.3f ns ahead of the registers" \
    $corner [get_full_name $cell] $ref [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$mean - [tcl::mathfunc::max {*}$times]}] [expr {$mean - [tcl::mathfunc::min {*}$times]}]]
}
if {![llength $leads]} {
  puts "clock plan: $corner FAIL, no macro clock pins"
  exit 1
}

# Port registers
# Registers that an input port reaches or that reach an output port, the
# clock port and the asynchronous resets aside, since those land on clock
# and reset pins.
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn}} {
    lappend inputs $port
  }
}
proc note_register {pin} {
  if {$pin eq "NULL" || $pin eq ""} return
  set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {[llength $clock] && [dict exists $::registers [get_full_name $clock]]} {
    dict set ::port_registers [get_full_name $clock] 1
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  note_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  note_register [get_property $path startpoint]
}
set times [lmap pin [dict keys $port_registers] {dict get $registers $pin}]
if {![llength $times]} {
  puts "clock plan: $corner FAIL, no port registers found"
  exit 1
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock plan: %s, %d port registers from %.3f to %.3f ns, spread %.3f ns, mean %.3f ns, %.3f to %.3f ns from the registers' mean" \
  $corner [llength $times] $low $high [expr {$high - $low}] $port_mean [expr {$low - $mean}] [expr {$high - $mean}]]
close $out
puts "clock plan: $corner done, pins in $::env(REPORT_OUT)"
