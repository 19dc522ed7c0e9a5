# Endpoints with negative slack

# Check the inputs
# SLACK_DEF selects a level, read from its DEF and LEFs in OpenROAD.
# Without it both levels' netlists are linked and annotated as
# flat_timing.tcl does, in any session that has OpenSTA's commands.
set mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "?"}]
set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "?"}]
set flat [expr {![info exists ::env(SLACK_DEF)]}]
if {$flat} {
  set files {SLACK_LIBS SLACK_SDC SLACK_TOP_NETLIST SLACK_TOP_SPEF SLACK_PART_NETLIST SLACK_PART_SPEF}
} else {
  set files {SLACK_LIBS SLACK_SDC SLACK_LEFS SLACK_DEF SLACK_SPEF}
}
set missing {}
foreach name [concat SLACK_MODE SLACK_CORNER SLACK_OUT $files] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend missing "$name (not set)"
  } elseif {$name in $files} {
    foreach file $::env($name) {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "endpoints: missing input $file"
  }
  puts "endpoints: $mode $corner FAIL, [llength $missing] inputs missing"
  exit 1
}
puts "endpoints: mode $mode, $corner corner, [expr {$flat ? "flat" : "level"}]"

# Read the corner
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}

# Read a level from its layout
if {!$flat} {
  foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLACK_DEF)
  read_spef $::env(SLACK_SPEF)
  puts "endpoints: level from $::env(SLACK_DEF) and $::env(SLACK_SPEF)"
}

# Read both levels' netlists and parasitics
if {$flat} {
  read_verilog $::env(SLACK_PART_NETLIST)
  read_verilog $::env(SLACK_TOP_NETLIST)
  link_design naivasha_htf
  set partitions {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "htf_part"} {
      lappend partitions [get_full_name $cell]
    }
  }
  set partitions [lsort $partitions]
  if {[llength $partitions] != 4} {
    puts "endpoints: $mode $corner FAIL, [llength $partitions] partition instances ($partitions), expected 4"
    exit 1
  }
  read_spef $::env(SLACK_TOP_SPEF)
  foreach part $partitions {
    read_spef -path $part $::env(SLACK_PART_SPEF)
  }
  puts "endpoints: flat from $::env(SLACK_TOP_NETLIST) and $::env(SLACK_PART_NETLIST)"
  puts "endpoints: parasitics of $partitions from $::env(SLACK_PART_SPEF)"
  report_parasitic_annotation
}

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
puts "endpoints: constraints from $::env(SLACK_SDC)"

# Collect the worst failing path of every endpoint
# The path ends are read out before any other timing query, because a later
# query can rebuild the search and free them. An endpoint can head a path in
# more than one group, so only its worst path is kept.
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "none"
  }
  return [get_full_name $clock]
}

set rows {}
set counts {}
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set found 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    incr found
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
      continue
    }
    dict set worst $end [list $slack \
      [get_full_name [get_property $path_end startpoint]] $end \
      [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]] [$path_end check_role]]
  }
  set listed [lsort -real -index 0 [dict values $worst]]
  foreach row $listed {
    lappend rows [linsert $row 0 $check]
  }
  dict set counts $check [list [llength $listed] $found]
}

# Write the listing
set out [open $::env(SLACK_OUT) w]
puts $out [join {check slack startpoint endpoint start_clock end_clock type} "\t"]
foreach row $rows {
  lassign $row check slack start end start_clock end_clock type
  puts $out [join [list $check [format "%.4f" $slack] $start $end $start_clock $end_clock $type] "\t"]
}
close $out

# Compare with the tool's own endpoint count and total
set mismatch 0
foreach {check delay} {setup max hold min} {
  lassign [dict get $counts $check] listed found
  set total 0.0
  foreach row $rows {
    if {[lindex $row 0] eq $check} {
      set total [expr {$total + [lindex $row 1]}]
    }
  }
  set violations [sta::endpoint_violation_count $delay]
  set tns [total_negative_slack -$delay]
  set wns [sta::worst_slack -$delay]
  puts [format "endpoints: %s %s %s %d failing, worst %.3f ns, total %.3f ns (%d paths found, tool counts %d, total %.3f ns)" \
    $mode $corner $check $listed $wns $total $found $violations $tns]
  if {$listed != $violations || abs($total - $tns) > 0.0005} {
    puts "endpoints: $mode $corner $check listing differs from the tool's count or total"
    set mismatch 1
  }
  dict lappend counts $check $wns $total
}

# Summarize
lassign [dict get $counts setup] setup_count - setup_worst setup_total
lassign [dict get $counts hold] hold_count - hold_worst hold_total
puts [format "endpoints: %s %s setup %d failing worst %.3f ns total %.3f ns, hold %d failing worst %.3f ns total %.3f ns, listing in %s" \
  $mode $corner $setup_count $setup_worst $setup_total $hold_count $hold_worst $hold_total $::env(SLACK_OUT)]
if {$mismatch} {
  puts "endpoints: $mode $corner FAIL, listing incomplete"
  exit 1
}
