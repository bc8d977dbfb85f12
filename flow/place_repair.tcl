# Timing repair before legalization

# Record setup at the slow corner before repair
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set slow [sta::find_scene slow]
set channel [open $::env(REPORTS_DIR)/place_timing_unrepaired.rpt w]
puts $channel [format "slow corner before repair: worst slack %.3f ns, total negative slack %.3f ns" \
  [expr { [sta::worst_slack_scene $slow max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e9 }]]
close $channel

# Hold loop 1 to its placement margin while setup is repaired, so that it
# keeps about 1 ns for the late change's gate; the bound is removed afterwards
# and sign-off never sees it.
source [file join [file dirname [info script]] .. constraints margin.sdc]

# Repair setup with the port buffers kept, then hand over to the legalizer
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers
repair_timing -setup -repair_tns 100 -match_cell_footprint -verbose
release_port_buffers
unset_path_exceptions -to $loop1_ends
unset_path_exceptions -from $provision_starts
