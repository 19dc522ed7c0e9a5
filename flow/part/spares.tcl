# Partition spare sites

source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]

# Place the sites
# Each lane's histogram control and peak extractor, the partition's report
# and the march engine get a site at their middle. The partition's count
# allows no more than that.
set spare_groups {
  lane0  {g_lane??0??.u_lane.u_hist.* g_lane??0??.u_lane.vote_valid*}
  lane1  {g_lane??1??.u_lane.u_hist.* g_lane??1??.u_lane.vote_valid*}
  lane2  {g_lane??2??.u_lane.u_hist.* g_lane??2??.u_lane.vote_valid*}
  report {pk_* eos_pipe* count_*}
  march  {u_march.*}
}
spare_insert $spare_groups 0
