# Extracted parasitics

# Scale the capacitance for each corner
# Sign-off extracts once with the kit's rules and times the slow corner with
# 12% more capacitance and the fast corner with 12% less.
set ::extraction_scales {slow 1.12 typ 1.0 fast 0.88}

# Take the kit's cut resistances
# The platform's technology LEF gives every via a tenth of the kit's
# resistance, so the extraction reads the kit's own LEF for the cut layers.
proc set_kit_cut_resistance {lef} {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL"} {
        $found setResistance $ohms
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
}

# Write a copy of a SPEF with its capacitance scaled
proc write_scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extract the routed wires and give them to the timer
# The flow's reports extract as sign-off does, and each corner of the session
# gets its own copy of the file.
proc read_extracted_parasitics {folder} {
  set_kit_cut_resistance $::env(KIT_TECH_LEF)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $folder
  set nominal $folder/nominal.spef
  write_spef $nominal
  set corners {slow fast}
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  foreach name $corners {
    set file $folder/$name.spef
    write_scaled_spef $nominal $file [dict get $::extraction_scales $name]
    if {[llength $corners] > 1} {
      read_spef -corner $name $file
    } else {
      read_spef $file
    }
  }
}

# Extract the routed wires once for every scene
# Where modes and corners share a session as scenes, the timer takes the
# nominal extraction for all of them, and the margins of the stage cover the
# corners' scaling.
proc read_nominal_parasitics {folder} {
  set_kit_cut_resistance $::env(KIT_TECH_LEF)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $folder
  write_spef $folder/nominal.spef
  read_spef $folder/nominal.spef
}
