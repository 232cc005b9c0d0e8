set eco eco_rev3
set eco_start eco_rev2
set eco_chains eco_rev2
source [file join [file dirname [info script]] eco_edit.tcl]
