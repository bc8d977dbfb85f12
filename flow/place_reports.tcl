# Placement reports

source [file join [file dirname [info script]] lanes.tcl]

set timing $::env(REPORTS_DIR)/place_timing.rpt
set lanes [lane_count]

# Append a heading to a report
proc heading { file text } {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}

# Report setup at the slow corner with placement parasitics
estimate_parasitics -placement
set slow [sta::find_scene slow]
set channel [open $timing w]
puts $channel [format "slow corner: worst slack %.3f ns, total negative slack %.3f ns" \
  [expr { [sta::worst_slack_scene $slow max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e9 }]]
close $channel
report_checks -corner slow -path_delay max -group_path_count 1 -format end -digits 3 >> $timing
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3 >> $timing

# Report the loop-1 stage, the paths into each lane's pending-write register
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match *u_centroid.pending_* $name] && [lane_of $name] == $lane } {
      lappend ends [sta::find_pin "$name/D"]
    }
  }
  heading $timing "Loop-1 stage of lane $lane"
  report_checks -corner slow -path_delay max -to $ends -format end -digits 3 >> $timing
}
puts "Placement timing: $timing"

source [file join [file dirname [info script]] report_clusters.tcl]
source [file join [file dirname [info script]] report_room.tcl]
