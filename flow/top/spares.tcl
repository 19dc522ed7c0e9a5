# Top spare sites

source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]

# Place the sites
# The register file, APB bridge, BIST controller, sequencer, stream, stereo
# pass and output queue get sites at half the pitch over their cells.
set spare_groups {
  registers  {u_regs.*}
  apb        {u_apb_bridge.*}
  bist       {u_bist_ctrl.*}
  sequencer  {u_sequencer.*}
  stream     {u_stream.*}
  stereo     {u_stereo.*}
  queue      {u_out_queue.*}
}
spare_insert $spare_groups 1
