# Global route reports

# Remove the loop-1 bounds of grt_start.tcl
unset_path_exceptions -to [get_pins -hierarchical {*u_centroid.pending_*/D *u_centroid.stage_*/D}]
unset_path_exceptions -from [get_pins -hierarchical {*u_centroid.pending_valid*/CLK *u_centroid.pending_correct*/CLK *u_centroid.pending_step_valid*/CLK}]

source [file join [file dirname [info script]] stage_reports.tcl]
write_stage_reports grt
