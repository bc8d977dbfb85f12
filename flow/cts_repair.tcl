# Timing repair behind the clock tree

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Feed the SRAM clocks ahead of the register tree
source [file join [file dirname [info script]] sram_clock.tcl]

# Hold loop 1 to a bound 0.2 ns tighter than the placement's while setup and
# hold are repaired, since the tree, routing and extraction take more than that
# from it; the bound is removed before the constraints are written
set loop1_bound 4.4
source [file join [file dirname [info script]] .. constraints margin.sdc]

# Repair setup and hold at both corners, keeping the port buffers, then
# legalize
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers
repair_timing_helper
release_port_buffers
unset_path_exceptions -to $loop1_ends
unset_path_exceptions -from $provision_starts
detailed_placement
check_placement
estimate_parasitics -placement

# Report the trees and the timing
source [file join [file dirname [info script]] stage_reports.tcl]
write_stage_reports cts
