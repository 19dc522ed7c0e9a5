# Parasitics of a routed level

# Check the inputs
set missing {}
foreach name {SPEF_DEF SPEF_RULES SPEF_LEFS KIT_TECH_LEF SPEF_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name (not set)"
  }
}
if {[llength $missing] == 0} {
  foreach file [concat $::env(SPEF_DEF) $::env(SPEF_RULES) $::env(KIT_TECH_LEF) $::env(SPEF_LEFS)] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing] > 0} {
  foreach item $missing {
    puts "extract: missing input $item"
  }
  exit 1
}

# Read the layout
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)
set block [ord::get_db_block]
puts "extract: [$block getName] from $::env(SPEF_DEF) with $::env(SPEF_RULES)"

# Extract once at nominal
# The cut layers take the kit's resistances, and each corner's file scales
# the capacitance as sign-off's extraction corners do.
source [file join [file dirname [info script]] .. flow common parasitics.tcl]
set_kit_cut_resistance $::env(KIT_TECH_LEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(SPEF_RULES)
set nominal $::env(SPEF_PREFIX)_nominal.spef
write_spef $nominal

# Write one file for each corner
dict for {corner scale} $::extraction_scales {
  set file $::env(SPEF_PREFIX)_$corner.spef
  write_scaled_spef $nominal $file $scale
  puts "extract: $corner corner, capacitance x $scale, written to $file"
}
file delete $nominal
