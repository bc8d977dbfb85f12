# Stage reports

source $::env(CLOCK_REPORT_TCL)

# Write the clock trees and the timing of a stage into its reports
proc write_stage_reports { stage } {
  report_clock_trees $::env(REPORTS_DIR)/${stage}_clocks.rpt

  set timing $::env(REPORTS_DIR)/${stage}_timing.rpt
  set channel [open $timing w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s corner: setup worst slack %.3f ns, total %.3f ns; hold worst slack %.3f ns, total %.3f ns" \
      $corner [expr { [sta::worst_slack_scene $scene max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
  close $channel
  report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3 >> $timing
  report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3 >> $timing
  report_checks -corner slow -path_delay min -group_path_count 5 -format end -digits 3 >> $timing
  report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3 >> $timing
  report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 3 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $timing
  puts "Timing of $stage: $timing"
  set channel [open $timing r]
  set lines [split [read $channel] "\n"]
  close $channel
  puts [join [lrange $lines 0 1] "\n"]
}
