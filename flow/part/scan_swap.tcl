# Scan flop swap

# Swap every flop for its scan twin
# The twins have the same pins plus SCD and SCE. SCE is tied to scan_en at
# once, and SCD to the flop's own Q until the chains are stitched by
# location after the first placement, so that the netlist stays functional.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
      incr kept
    }
    continue
  }
  # Rebuild the flop under its own name, since the twin has two more pins
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins $master]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_q"]
    [$scan findITerm Q] connect [dict get $nets Q]
  }
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept other sequential cells kept"
