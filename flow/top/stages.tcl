# Top stage repairs, balance and reports

# Share the partition's repairs and clock procedures
source $flow/../part/stages.tcl

# Read a partition's clock insertion delay from its view
# The slow view gives the late tree delay from its clk pin against the
# pin's slew. The rising edge is taken, interpolated in that table.
proc partition_insertion {lib slew} {
  set text [read [set channel [open $lib]]]
  close $channel
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set low [lindex $index [expr {$i - 1}]]
      set share [expr {($slew - $low) / ($high - $low)}]
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      return [expr {$a + ($b - $a) * $share}]
    }
  }
}

# Report a stage's timing, clock and size
proc report_top_stage {stage} {
  set reports $::env(TOP_BUILD)/reports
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

  # Sum up the clock at the slow corner
  set mean [register_mean clk]
  set line [format "%s: clk at the top's registers, mean %.3f ns;" $stage $mean]
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    set pin $part/clk
    set arrival [clock_arrival $pin]
    set inside [partition_insertion $::env(TOP_PART_LIB) [get_property [get_pins $pin] slew_max_rise]]
    append line [format " %s %.3f + %.3f," $part $arrival $inside]
  }
  puts [string trimright $line ,]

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
