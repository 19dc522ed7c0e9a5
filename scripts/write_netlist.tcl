# Netlist from a layout database

# Read the layout
if {![file exists $::env(NETLIST_DB)]} {
  puts "write netlist: missing input $::env(NETLIST_DB)"
  exit 1
}
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
puts "write netlist: [$block getName] from $::env(NETLIST_DB)"

# Write the netlist without supply pins or fill
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
puts "write netlist: written to $::env(NETLIST_OUT)"
