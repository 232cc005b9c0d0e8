set eco eco_rev3
source [file join [file dirname [info script]] eco_shift.tcl]
