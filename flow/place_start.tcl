# Global placement start

source [file join [file dirname [info script]] band_guards.tcl]
add_band_guards
