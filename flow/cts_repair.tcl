# Timing repair behind the clock tree

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Feed the SRAM clocks ahead of the register tree
source [file join [file dirname [info script]] sram_clock.tcl]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# Report the trees and the timing
source [file join [file dirname [info script]] stage_reports.tcl]
write_stage_reports cts
