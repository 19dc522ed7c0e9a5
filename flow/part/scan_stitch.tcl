# Scan chain stitching

# Collect the scan flops on the core clock
# A flop behind a clock gate would not shift while the macro gates are held
# off, so only flops on the clock pin's own net join a chain.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set other_clock 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    incr other_clock
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y [$inst getName] $inst]
}
if {$other_clock > 0} {
  puts "scan stitch: $other_clock scan flops on other clock nets left out"
}

# Order the flops by location
# A serpentine over strips of four rows, west to east in even strips and back
# in odd ones, keeps every link short. The cut into segments then falls
# between strips.
set strip [expr {4 * 3.78 * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach flop $flops {
  lassign $flop x y name inst
  set band [expr {int($y / $strip)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $name $inst]
}
set ordered [lsort -integer -index 1 $keyed]
set ordered [lsort -integer -index 0 $ordered]

# Stitch four balanced segments
# Segment i runs from scan_in[i] to scan_out[i]. The scan_out ports are tied
# low in the RTL through a buffer, which now takes the last flop's Q.
set segments 4
set total [llength $ordered]
set report [open $::env(PART_BUILD)/scan_segments.txt w]
set start 0
for {set index 0} {$index < $segments} {incr index} {
  set end [expr {($index + 1) * $total / $segments}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $report "$index [$inst getName]"
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set tie_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    $out_term disconnect
    $out_term connect $previous
  }
  puts "scan stitch: segment $index has [llength $members] flops"
}
close $report
