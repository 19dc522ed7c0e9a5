# Metal-only change: layout checks and database

# Read the spliced layout
set eco $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco/3_eco.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Check the wiring, the rules and the antennas of the whole layout
set faults [check_wiring]
puts "eco final: $faults wiring faults"
detailed_route -check_only -output_drc $eco/3_eco_drc.rpt -verbose 1
set channel [open $eco/3_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco final: $violations routing violations"
set antennas [check_antennas -report_file $eco/3_eco_antennas.rpt]
puts "eco final: $antennas antenna violations"
if {$faults > 0 || $violations > 0 || $antennas > 0} {
  puts "eco final: FAIL"
  exit 1
}

# Count the cells
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts "eco final: $cells cells"
write_db $eco/3_eco.odb
puts "eco final: written to $eco/3_eco.odb"
