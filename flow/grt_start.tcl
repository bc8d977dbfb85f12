# Global route start

# Hold loop 1 to its bound through the repairs and the power recovery of this
# stage; grt_reports.tcl removes it again before the constraints are written
set loop1_bound 4.4
source [file join [file dirname [info script]] .. constraints margin.sdc]
