# Extraction and timing reports of the routed-database ECOs
#
# The caller sets ::eco_report, the report file, and ::eco_stem, the stem of
# the SPEF files in the results folder.

set ::eco_loop1_ends [get_pins -hierarchical {*u_centroid.pending_*/D *u_centroid.quarter_*/D *u_centroid.stage_*/D}]
set ::eco_update_starts [get_pins -hierarchical {*u_centroid.pending_*/CLK}]
set ::eco_provision_starts [get_pins -hierarchical {*u_centroid.pending_valid*/CLK *u_centroid.pending_correct*/CLK *u_centroid.pending_step_valid*/CLK}]
if { [llength $::eco_loop1_ends] == 0 || [llength $::eco_update_starts] == 0 || [llength $::eco_provision_starts] == 0 } {
  puts "eco: FAIL, no loop-1 register found"
  exit 1
}

# Extract the routed wires as sign-off does: with the technology's via
# resistances, which the platform's wire estimates lower, and with the
# capacitance of the RC corners, ECO_CAP_SLOW and ECO_CAP_FAST times nominal
set tech [ord::get_db_tech]
set channel [open $::env(TECH_LEF)]
set cut ""
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set cut $name
  } elseif { [regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT" } {
    set cut ""
  } elseif { $cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [$tech findLayer $cut] setResistance $ohms
    puts "eco: $cut via resistance $ohms ohm"
    set cut ""
  }
}
close $channel
define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  set spef $::env(RESULTS_DIR)/${::eco_stem}_$name
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.spef
  foreach corner {slow fast} scale [list $::env(ECO_CAP_SLOW) $::env(ECO_CAP_FAST)] {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef.spef > $spef.$corner.spef
    if { [catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner.spef} count] || $count != 1 } {
      puts "eco: FAIL, no capacitance unit to scale in $spef.spef"
      exit 1
    }
    read_spef -corner $corner $spef.$corner.spef
  }
}

# Worst slack of loop 1 at the slow corner: the decision, into the stage-C
# registers, and the update, from the pending-write register P into the table
proc eco_loop1_slack { half } {
  if { $half eq "decision" } {
    set paths [find_timing_paths -to $::eco_loop1_ends -path_delay max -corner slow -group_path_count 1]
  } elseif { $half eq "provision" } {
    set paths [find_timing_paths -from $::eco_provision_starts -path_delay max -corner slow -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $::eco_update_starts -path_delay max -corner slow -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    puts "eco: FAIL, loop 1 has no constrained $half path"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst slack at the slow corner of the paths from the registers that the
# late change qualifies, and from the bound it holds beside them, or "-"
# where the layout has no such register
proc eco_start_slack { patterns } {
  set pins [get_pins -quiet -hierarchical $patterns]
  if { [llength $pins] == 0 } {
    return "-"
  }
  set paths [find_timing_paths -from $pins -path_delay max -corner slow -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "eco: FAIL, no constrained path from $patterns"
    exit 1
  }
  return [format "%.3f ns" [expr { [get_property [lindex $paths 0] slack] }]]
}

proc eco_report { title } {
  set channel [open $::eco_report a]
  puts $channel "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s corner: setup worst slack %.3f ns, total %.3f ns; hold worst slack %.3f ns, total %.3f ns" \
      $corner [expr { [sta::worst_slack_scene $scene max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
  puts $channel [format "loop 1, slow corner: decision %.3f ns, update %.3f ns, qualified registers %.3f ns" \
    [eco_loop1_slack decision] [eco_loop1_slack update] [eco_loop1_slack provision]]
  puts $channel [format "late change, slow corner: from the qualified registers %s, from the held bound %s" \
    [eco_start_slack {*u_centroid.pending_valid*/CLK *u_centroid.pending_step_valid*/CLK *u_centroid.pending_correct*/CLK}] \
    [eco_start_slack {*u_centroid.pending_bound*/CLK}]]
  close $channel
  report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3 >> $::eco_report
  report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3 >> $::eco_report
  report_checks -corner slow -path_delay max -to $::eco_loop1_ends -fields {fanout cap slew} -digits 3 >> $::eco_report
  report_checks -corner slow -path_delay max -from $::eco_update_starts -fields {fanout cap slew} -digits 3 >> $::eco_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $::eco_report
  set channel [open $::eco_report r]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [lsearch -exact $lines "== $title"]
  puts [join [lrange $lines $first [expr { $first + 4 }]] "\n"]
}
