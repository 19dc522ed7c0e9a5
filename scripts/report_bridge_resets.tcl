# Reset structure of the APB bridge in a routed or synthesized top

# Check the inputs
set missing {}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DESIGN) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {$::env(REPORT_SPEF) ne "" && ![file exists $::env(REPORT_SPEF)]} {
  lappend missing $::env(REPORT_SPEF)
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "bridge resets: missing input $file"
  }
  puts "bridge resets: FAIL, [llength $missing] inputs missing"
  exit 1
}

# Read the design in func
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
if {[string match *.def $::env(REPORT_DESIGN)]} {
  read_def $::env(REPORT_DESIGN)
} else {
  read_verilog $::env(REPORT_DESIGN)
  link_design naivasha_htf
}
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)

# Registers of the bridge, by group
# The handshake registers of the APB side must take their reset from the
# bridge's own synchronizer alone, and the request registers must have none.
set groups {
  handshake {apb_state$* request$* apb_pready$* apb_pslverr$* apb_prdata* u_acknowledge_sync.*}
  request   {request_write$* request_addr* request_wdata*}
}
set failures 0
set out [open $::env(REPORT_OUT) w]
puts $out [format "%-10s %-48s %-18s %s" group register cell "reset from"]

# Sources of a register's reset, as the timing graph of func sees them
# Case analysis holds scan_mode at 0, so the synchronizers' scan legs, which
# take the resets from the pins, give no path.
proc reset_sources {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/RESET_B]
  if {![llength $pin]} {
    return none
  }
  set sources {}
  foreach kind {max min} {
    foreach path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      lappend sources [get_full_name [$start instance]]
    }
  }
  if {![llength $sources]} {
    return none
  }
  return [lsort -unique $sources]
}

foreach {group patterns} $groups {
  set count 0
  foreach pattern $patterns {
    foreach cell [get_cells -quiet u_apb_bridge.$pattern] {
      set name [get_full_name $cell]
      if {$group eq "handshake" && [string match u_apb_bridge.request_* $name]} continue
      incr count
      set sources [reset_sources $cell]
      puts $out [format "%-10s %-48s %-18s %s" $group $name [get_property $cell ref_name] $sources]
      if {$group eq "request" && $sources ne "none"} {
        puts "bridge resets: FAIL, request register $name is reset from $sources"
        incr failures
      }
      if {$group eq "handshake"} {
        set other [lsearch -all -inline -not -glob $sources u_apb_bridge.u_handshake_reset_sync.*]
        if {$sources eq "none" || [llength $other]} {
          puts "bridge resets: FAIL, handshake register $name is reset from $sources"
          incr failures
        }
      }
    }
  }
  puts "bridge resets: $count $group registers"
  if {!$count} {
    puts "bridge resets: FAIL, no $group registers found"
    incr failures
  }
}
close $out

# Recovery and removal into the APB side's handshake
set reset_pins [get_pins -quiet -of_objects [get_cells -quiet u_apb_bridge.apb_pready*] -filter "name == RESET_B"]
if {![llength $reset_pins]} {
  puts "bridge resets: FAIL, apb_pready has no reset pin"
  incr failures
} else {
  foreach kind {max min} {
    set paths [find_timing_paths -to $reset_pins -path_delay $kind]
    if {![llength $paths]} {
      puts "bridge resets: FAIL, no [expr {$kind eq "max" ? "recovery" : "removal"}] path to apb_pready"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    puts [format "bridge resets: %s into apb_pready from %s, slack %.3f ns" \
      [expr {$kind eq "max" ? "recovery" : "removal"}] [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    report_checks -to $reset_pins -path_delay $kind -format full_clock_expanded
  }
}

if {$failures} {
  puts "bridge resets: FAIL, $failures findings, registers in $::env(REPORT_OUT)"
  exit 1
}
puts "bridge resets: PASS, registers in $::env(REPORT_OUT)"
