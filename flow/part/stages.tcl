# Stage repairs and reports

# Report a stage's timing and size
# Every figure is printed on a line that starts with the stage's name, so
# that make can show them from the log.
proc report_stage {stage} {
  set reports $::env(PART_BUILD)/reports
  file mkdir $reports
  set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]

  report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -scenes slow > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -scenes slow > $reports/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 20 -scenes fast > $reports/${stage}_hold_fast.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -group_path_count 40 -scenes $corner -to $macro_inputs \
      > $reports/${stage}_macro_hold_$corner.rpt
  }

  foreach corner {slow fast} {
    set wns [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts [format "%s: %s corner WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns, hold TNS %.3f ns" \
      $stage $corner $wns $tns $hold $hold_tns]
  }

  # Sum up the macro inputs by pin kind
  # For each kind of pin (the name without its bit) the table gives the
  # worst hold slack, the largest library hold time and the shortest delay
  # from the macro clock pin to the data, in ns.
  set table [open $reports/${stage}_macro_pins.txt w]
  puts $table [format "%-6s %-16s %6s %8s %8s %8s" corner pin pins slack hold delay]
  foreach corner {slow fast} {
    set kinds {}
    set worst ""
    foreach pin $macro_inputs {
      set paths [find_timing_paths -to $pin -path_delay min -scenes $corner]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set slack [expr {[$path slack] * 1e9}]
      set hold [expr {[$path margin] * 1e9}]
      set delay [expr {([$path data_arrival_time] - [$path target_clk_arrival]) * 1e9}]
      set kind [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
      if {[dict exists $kinds $kind]} {
        lassign [dict get $kinds $kind] count low_slack high_hold low_delay
        dict set kinds $kind [list [incr count] [expr {min($low_slack, $slack)}] \
          [expr {max($high_hold, $hold)}] [expr {min($low_delay, $delay)}]]
      } else {
        dict set kinds $kind [list 1 $slack $hold $delay]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
        set worst_hold $hold
        set worst_delay $delay
      }
    }
    foreach kind [lsort [dict keys $kinds]] {
      lassign [dict get $kinds $kind] count low_slack high_hold low_delay
      puts $table [format "%-6s %-16s %6d %8.3f %8.3f %8.3f" $corner $kind $count $low_slack $high_hold $low_delay]
    }
    puts [format "%s: macro inputs at %s, worst hold slack %.3f ns at %s (hold %.3f ns, data %.3f ns after the macro clock)" \
      $stage $corner $worst $worst_pin $worst_hold $worst_delay]
  }
  close $table

  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    incr cells
  }
  puts "$stage: $cells cells without fill"
  report_design_area
}

# Repair hold with the macro inputs padded
# Every address, data and enable pin of the lane macros needs about 1.0 ns
# of hold at the slow corner behind a gated macro clock. The macro clock pins
# get 0.12 ns of hold uncertainty on top of the common margin of 0.15 ns for
# this repair alone, so that only the macro inputs are padded further. The
# fast corner binds, and the macro inputs then stay about 1.1 ns after the
# clock at the slow corner. The delay cells may take setup slack only down
# to the setup margin given.
proc repair_hold {setup_margin} {
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *CLK"]
  set_clock_uncertainty -hold 0.17 $macro_clocks
  repair_timing -hold -hold_margin 0.15 -setup_margin $setup_margin
  unset_clock_uncertainty -hold $macro_clocks
}

# Buffer every input port
# The repairs may take out a port buffer or hang loads on the port's net.
# Each input but the clock then gets one buffer again, and the buffers and
# port nets are kept from later repairs. Antenna diodes on a port's net do
# not count as loads, and an input that nothing reads gets no buffer.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name eq "clk"} continue
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      lappend loads $iterm
    }
    if {![llength $loads]} continue
    set buffer ""
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      set base [string map {[ _ ] _} $name]
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${base}_input_buffer -net_name ${base}_input
      incr inserted
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          set buffer $inst
        }
      }
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "ports: $inserted input buffers inserted again"
}

# Give the late rising clock arrival at a pin, in ns
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Find the mean late arrival over the top's registers of a clock
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] ne "1"} continue
    set names [lmap object [get_property $pin clocks] {get_property $object name}]
    if {[lsearch -exact $names $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# List the SRAM clock pins behind a clock gate
proc gated_macro_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Give the mean late arrival over a list of pins
proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay a clock pin by about a given time
# Delay cells go in front of the pin one at a time, the longest that still
# fits, and each is timed before the next is chosen. The sizes are their
# delays at the slow corner on a short clock net.
proc delay_clock_pin {pin delay name} {
  set steps {
    {sg13g2_dlygate4sd3_1 0.69}
    {sg13g2_dlygate4sd2_1 0.40}
    {sg13g2_dlygate4sd1_1 0.23}
    {sg13g2_buf_2 0.12}
  }
  set start [clock_arrival $pin]
  set added 0
  while {1} {
    set left [expr {$delay - ([clock_arrival $pin] - $start)}]
    set cell ""
    foreach step $steps {
      lassign $step master size
      if {$size <= $left + 0.01} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} break
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name ${name}_$added -net_name ${name}_$added]
    set_dont_touch $inst
    incr added
    estimate_parasitics -placement
  }
  return [expr {[clock_arrival $pin] - $start}]
}
