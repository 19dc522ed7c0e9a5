# Timing libraries and wire values

# Read the corners
# CORNERS lists slow, fast or both. A view of a hardened block is written with
# one corner loaded, so a session may ask for one alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set variable [string toupper $corner]_LIBS
  foreach lib $::env($variable) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Set wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar cells from repair
# Delay cells stay free for hold repair. The scan flops are barred for new
# registers only by synthesis, so sizing may still swap between their sizes.
set_dont_use {
  sg13g2_dfrbp_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# Use the pinned thread count
set_thread_count $::env(THREADS)
