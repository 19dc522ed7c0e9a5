# Partition constraint check

set build $::env(PART_BUILD)
set mode $::env(SIGNOFF_MODE)
set flow [file dirname [info script]]

# Read the global placement
read_db $build/3_1_gplace.odb
source $flow/../common/corners.tcl

# Read the constraints, with every warning fatal
# A constraint whose object list comes back empty is only a warning to the
# timer, so the read is captured and any warning fails the check.
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning:) [^\n]*} $text]
puts "constraints: $mode, [llength $warnings] warnings while reading"
if {[llength $warnings] > 0} {
  error "constraints: $mode, the constraints hold warnings"
}

# Look for untimed endpoints and unclocked registers
# In shift, scan_mode holds the lane macros' clock gates off, so their pins
# alone may go unclocked and untimed.
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set text [utl::teeStringEnd]
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    dict set macro_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
  }
}
set held 0
set untimed {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {$mode eq "shift" && [dict exists $macro_pins $name]} {
    incr held
  } else {
    lappend untimed $name
  }
}
puts "constraints: $mode, [llength $untimed] untimed or unclocked pins, $held macro pins held off"
foreach name [lrange $untimed 0 19] {
  puts "  $name"
}
if {[llength $untimed] > 0} {
  error "constraints: $mode, untimed or unclocked endpoints"
}
