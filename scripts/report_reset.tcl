# Reset distribution of the routed top

# Check the inputs
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set missing {}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "reset: missing input $file"
  }
  puts "reset: $mode $corner FAIL, [llength $missing] inputs missing"
  exit 1
}

# Read the layout at one corner
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Follow a reset from its synchronizer to its sinks
# The distribution runs through buffers, inverters and the scan bypass
# multiplexer. Every other pin that it reaches is a sink: a register's
# RESET_B, a partition's rst_n, or logic that reads the reset.
proc passes_reset {inst pin} {
  set cell [get_property $inst liberty_cell]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  return [expr {[string match sg13g2_mux2_* [get_property $cell name]] && [get_property $pin lib_pin_name] in {A0 A1}}]
}

proc reset_sinks {root} {
  set sinks {}
  set front [list [list $root {}]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry driver cells
      set net [get_nets -of_objects $driver]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[passes_reset $inst $pin]} {
          set output [get_pins -of_objects $inst -filter "direction == output"]
          lappend next [list $output [concat $cells [list $inst]]]
        } else {
          lappend sinks [list $pin $cells]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc sink_kind {pin} {
  set name [get_property $pin lib_pin_name]
  if {$name eq "RESET_B"} {
    return register
  }
  if {$name eq "rst_n" && [get_property [get_cells -of_objects $pin] ref_name] eq "htf_part"} {
    return partition
  }
  return logic
}

# Report each reset
set register_resets [get_pins */RESET_B]
set failed 0
set report [open $::env(REPORT_OUT) w]
set paths_file [file rootname $::env(REPORT_OUT)]_paths.rpt
file delete $paths_file
foreach {label sync} {core u_reset_ctrl.u_core_reset_sync apb u_reset_ctrl.u_apb_reset_sync} {
  set flop [get_cells -quiet "${sync}.stage2_q*"]
  if {[llength $flop] != 1} {
    puts "reset: $label synchronizer ${sync}.stage2_q not found"
    set failed 1
    continue
  }
  set root [get_pins -of_objects $flop -filter "direction == output"]
  set sinks [reset_sinks $root]
  set start [get_property $root arrival_max_rise]

  # Count the sinks and the cells in front of them
  set counts {}
  set pins {register {} partition {}}
  set depths {}
  set levels {}
  set insertion_low ""
  set insertion_high ""
  foreach entry $sinks {
    lassign $entry pin cells
    set kind [sink_kind $pin]
    dict incr counts $kind
    if {$kind eq "logic"} continue
    dict lappend pins $kind $pin
    lappend depths [llength $cells]
    set level 0
    foreach cell $cells {
      incr level
      dict set levels $level $cell 1
    }
    set delay [expr {[get_property $pin arrival_max_rise] - $start}]
    if {$insertion_low eq "" || $delay < $insertion_low} {
      set insertion_low $delay
    }
    if {$insertion_high eq "" || $delay > $insertion_high} {
      set insertion_high $delay
      set latest $pin
    }
  }
  if {![llength [dict get $pins register]]} {
    puts "reset: $label reset reaches no register"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  set summary [lmap {kind count} $counts {string cat "$count $kind"}]
  puts [format "reset: %s %s %s sinks: %s" $mode $corner $label [join $summary ", "]]
  puts [format "reset: %s %s %s levels %d to %d, insertion %.3f to %.3f ns, latest at %s" $mode $corner $label \
    $low $high $insertion_low $insertion_high [get_full_name $latest]]

  # List the cells of each level
  puts $report "$label reset from [get_full_name $root], $mode, $corner corner"
  dict for {level insts} $levels {
    set types {}
    foreach inst [dict keys $insts] {
      dict incr types [get_property $inst ref_name]
    }
    set line [lmap {cell count} $types {string cat "$cell x$count"}]
    puts $report [format "  level %2d: %s" $level [join [lsort $line] ", "]]
  }

  # Report recovery and removal at the registers, setup and hold at the partitions
  # Recovery and removal take every register that the synchronizer resets,
  # also those whose reset passes a gate outside the tree.
  foreach {kind check side} {register recovery max register removal min partition setup max partition hold min} {
    set ends [expr {$kind eq "register" ? $register_resets : [dict get $pins $kind]}]
    if {![llength $ends]} continue
    set paths [find_timing_paths -from $flop -to $ends -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts "reset: $mode $corner $label $check not timed"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    puts [format "reset: %s %s %s %s slack %.3f ns at %s" $mode $corner $label $check $slack \
      [get_full_name [$path pin]]]
    if {$slack < 0.0} {
      set failed 1
    }
    report_checks -from $flop -to $ends -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $paths_file
  }
}
close $report
if {$failed} {
  puts "reset: $mode $corner FAIL"
  exit 1
}
puts "reset: $mode $corner PASS, levels in $::env(REPORT_OUT)"
