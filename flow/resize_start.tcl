# Placement repair start

source [file join [file dirname [info script]] band_guards.tcl]
remove_band_guards
source [file join [file dirname [info script]] keepouts.tcl]
