# Global route reports

source [file join [file dirname [info script]] stage_reports.tcl]
write_stage_reports grt
