# Fixed cells and keep-outs

source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] port_flops.tcl]
source [file join [file dirname [info script]] sram_ends.tcl]
