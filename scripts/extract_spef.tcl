# Parasitics of a routed level

# Read the layout
foreach file [list $::env(SPEF_DB) $::env(SPEF_RULES)] {
  if {![file exists $file]} {
    puts "extract: missing input $file"
    exit 1
  }
}
read_db $::env(SPEF_DB)
set block [ord::get_db_block]
puts "extract: [$block getName] from $::env(SPEF_DB) with $::env(SPEF_RULES)"

# Extract and write the wires
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
puts "extract: written to $::env(SPEF_OUT)"
