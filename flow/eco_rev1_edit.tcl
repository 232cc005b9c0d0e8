set eco eco_rev1
set eco_start recover_final
set eco_chains cts
source [file join [file dirname [info script]] eco_edit.tcl]
