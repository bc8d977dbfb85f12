# Loop-1 slack of the routed layout

# Read the routed layout and its extracted wires at the slow corner
foreach name {LEF_DIR DEF_FILE SPEF_FILE LIB_FILES REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "loop1-report: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(DEF_FILE) $::env(SPEF_FILE) $::env(LIB_FILES)] {
  if { ![file exists $file] } {
    puts "loop1-report: FAIL, $file is missing"
    exit 1
  }
}
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
  read_lef [file join $::env(LEF_DIR) $lef]
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# Read the wires again, since the constraints ask for clock arrivals and the
# timer keeps the net models that it built for them
read_spef $::env(SPEF_FILE)

# Collect each lane's stage-C registers (the pending write P, its quarter
# copies of the error and shift, and the other decision registers) as the ends of the decision, and the clock pins of P as
# the starts of the update, which writes the table from P in the same cycle
set required [expr { [info exists ::env(LOOP1_SLACK)] ? $::env(LOOP1_SLACK) : 1.0 }]
set ends [dict create]
set starts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set pending [string match *u_centroid.pending_* $name]
  if { !$pending && ![string match *u_centroid.quarter_* $name] && ![string match *u_centroid.stage_* $name] } {
    continue
  }
  if { ![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane] } {
    continue
  }
  set pin [sta::find_pin "$name/D"]
  if { $pin ne "" && $pin ne "NULL" } {
    dict lappend ends $lane $pin
  }
  set clock [sta::find_pin "$name/CLK"]
  if { $pending && $clock ne "" && $clock ne "NULL" } {
    dict lappend starts $lane $clock
  }
}
if { [dict size $ends] == 0 || [dict size $starts] != [dict size $ends] } {
  puts "loop1-report: FAIL, the stage-C registers or the pending-write registers of some lane were not found"
  exit 1
}

# Report the worst path of each lane and each half, and hold both to the
# required slack
set channel [open $::env(REPORT_FILE) w]
puts $channel "Loop-1 stage at the slow corner, functional mode, from $::env(DEF_FILE) and $::env(SPEF_FILE)"
puts $channel [format "%-6s %-8s %10s %10s %s" lane half pins "slack(ns)" "worst path"]
set failed 0
set worst [dict create]
foreach lane [lsort -integer [dict keys $ends]] {
  foreach half {decision update} {
    if { $half eq "decision" } {
      set pins [dict get $ends $lane]
      set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
      set pins [dict get $starts $lane]
      set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    }
    if { [llength $paths] == 0 } {
      puts $channel [format "%-6s %-8s %10d %10s %s" $lane $half [llength $pins] - "no constrained path"]
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    dict set worst $lane $half $path
    set slack [expr { [get_property $path slack] }]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-6s %-8s %10d %10.3f %s -> %s" $lane $half [llength $pins] $slack $from $to]
    if { $slack < $required } {
      set failed 1
    }
  }
}
close $channel

# Append the worst path of each lane and half, with its clock paths
dict for {lane halves} $worst {
  dict for {half path} $halves {
    set channel [open $::env(REPORT_FILE) a]
    puts $channel "\nWorst loop-1 $half path of lane $lane"
    close $channel
    if { $half eq "decision" } {
      report_checks -to [dict get $ends $lane] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
    } else {
      report_checks -from [dict get $starts $lane] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
    }
  }
}

set channel [open $::env(REPORT_FILE)]
puts [join [lrange [split [read $channel] "\n"] 0 [expr { 2 * [dict size $ends] + 1 }]] "\n"]
close $channel
if { $failed } {
  puts "loop1-report: FAIL, a lane keeps less than $required ns"
  exit 1
}
puts "loop1-report: PASS, every lane keeps at least $required ns"
