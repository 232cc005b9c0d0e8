set eco eco_rev2
source [file join [file dirname [info script]] eco_fill.tcl]
