set eco eco_rev1
source [file join [file dirname [info script]] eco_shift.tcl]
