# ECO 1 layout checks and database

# Read the spliced layout
set eco $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco/3_eco1.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Check the wiring, the rules and the antennas of the whole layout
set faults [check_wiring]
puts "eco1 final: $faults wiring faults"
detailed_route -check_only -output_drc $eco/3_eco1_drc.rpt -verbose 1
set channel [open $eco/3_eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco1 final: $violations routing violations"
set antennas [check_antennas -report_file $eco/3_eco1_antennas.rpt]
puts "eco1 final: $antennas antenna violations"
if {$faults > 0 || $violations > 0 || $antennas > 0} {
  puts "eco1 final: FAIL"
  exit 1
}

# Count the cells
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts "eco1 final: $cells cells"
write_db $eco/3_eco1.odb
puts "eco1 final: written to $eco/3_eco1.odb"
