# Top libraries and paths

set build $::env(TOP_BUILD)
set flow [file dirname [file normalize [info script]]]
source $flow/../common/corners.tcl
