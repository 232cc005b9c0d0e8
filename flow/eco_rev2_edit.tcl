set eco eco_rev2
set eco_start eco_rev1
set eco_chains eco_rev1
source [file join [file dirname [info script]] eco_edit.tcl]
