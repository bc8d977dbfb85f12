# Decision cluster report

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_count]
set sram_side {\.u_centroid\.(sequence_|writeback_|load_active|word_count|mailbox_|request_|sram_|capture_|table_load_)}

# Return the value at a share of a sorted list
proc quantile { values share } {
  set values [lsort -real $values]
  return [lindex $values [expr { int(round($share * ([llength $values] - 1))) }]]
}

# Sum the standard-cell area centred in a box, and the area of the box outside the SRAMs
proc box_load { box } {
  lassign $box left bottom right top
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set bounds [$inst getBBox]
    set x0 [ord::dbu_to_microns [$bounds xMin]]
    set y0 [ord::dbu_to_microns [$bounds yMin]]
    set x1 [ord::dbu_to_microns [$bounds xMax]]
    set y1 [ord::dbu_to_microns [$bounds yMax]]
    if { [[$inst getMaster] isBlock] } {
      set overlap_x [expr { min($x1, $right) - max($x0, $left) }]
      set overlap_y [expr { min($y1, $top) - max($y0, $bottom) }]
      if { $overlap_x > 0 && $overlap_y > 0 } {
        set blocked [expr { $blocked + $overlap_x * $overlap_y }]
      }
      continue
    }
    set centre_x [expr { ($x0 + $x1) / 2.0 }]
    set centre_y [expr { ($y0 + $y1) / 2.0 }]
    if { $centre_x >= $left && $centre_x < $right && $centre_y >= $bottom && $centre_y < $top } {
      set cells [expr { $cells + ($x1 - $x0) * ($y1 - $y0) }]
    }
  }
  return [list $cells [expr { ($right - $left) * ($top - $bottom) - $blocked }]]
}

# Return the percentage of instance centres between two x positions
proc share_between { insts left right } {
  if { [llength $insts] == 0 } {
    return 0.0
  }
  set inside 0
  foreach inst $insts {
    set bounds [$inst getBBox]
    set x [ord::dbu_to_microns [expr { ([$bounds xMin] + [$bounds xMax]) / 2 }]]
    if { $x >= $left && $x <= $right } {
      incr inside
    }
  }
  return [expr { 100.0 * $inside / [llength $insts] }]
}

# Sort each lane's registers and clock gates: the decision cluster (phase loop and
# the centroid but for its SRAM side), delay and CORDIC, statistics SRAM side and output
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set cluster($lane) {}
  set west($lane) {}
  set east($lane) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set lane [lane_of $name]
  if { $lane < 0 || $lane >= $lanes || [string match u_regs.* $name] || [[$inst getMaster] findMTerm CLK] eq "NULL" } {
    continue
  }
  if { [regexp $sram_side $name] || [string match *.u_lane.dem_* $name] } {
    lappend east($lane) $inst
  } elseif { [string match *.u_phase.* $name] || [string match *.u_centroid.* $name] } {
    lappend cluster($lane) $inst
  } elseif { [string match *.u_align.* $name] || [string match *.u_polar.* $name] } {
    lappend west($lane) $inst
  }
}

# Report each cluster's box around the middle 90% of its cells along each axis
lassign [core_box] core_left core_bottom core_right core_top
set middle_left [expr { $core_left + [ord::dbu_to_microns [[[ord::get_db] findMaster $::sram_delay_master] getWidth]] }]
set middle_right [expr { $core_right - [ord::dbu_to_microns [[[ord::get_db] findMaster $::sram_table_master] getWidth]] }]
set report [open $::env(REPORTS_DIR)/clusters.rpt w]
set header [format "%-4s %6s %9s  %-22s %9s %8s %7s %7s %7s" \
  lane cells "area um2" "box x0 y0 x1 y1 (um)" "box um2" density middle west east]
puts $report $header
puts "Decision clusters"
puts $header
for { set lane 0 } { $lane < $lanes } { incr lane } {
  if { [llength $cluster($lane)] == 0 } {
    utl::error FLW 9061 "Lane $lane has no decision cluster cells."
  }
  set xs {}
  set ys {}
  set area 0.0
  foreach inst $cluster($lane) {
    set bounds [$inst getBBox]
    lappend xs [ord::dbu_to_microns [expr { ([$bounds xMin] + [$bounds xMax]) / 2 }]]
    lappend ys [ord::dbu_to_microns [expr { ([$bounds yMin] + [$bounds yMax]) / 2 }]]
    set area [expr { $area + [ord::dbu_to_microns [$bounds dx]] * [ord::dbu_to_microns [$bounds dy]] }]
  }
  set box [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95]]
  lassign [box_load $box] cells free
  set line [format "%-4d %6d %9.0f  %-22s %9.0f %7.1f%% %6.1f%% %6.1f%% %6.1f%%" \
    $lane [llength $xs] $area [format "%.0f %.0f %.0f %.0f" {*}$box] $free \
    [expr { 100.0 * $cells / $free }] \
    [share_between $cluster($lane) $middle_left $middle_right] \
    [share_between $west($lane) $core_left $middle_left] \
    [share_between $east($lane) $middle_right $core_right]]
  puts $report $line
  puts $line
}
close $report
puts "Cells and area count the cluster's registers and clock gates, as logic cells carry no module name."
puts "Density counts every standard cell centred in the box over its area outside the SRAMs."
puts "Middle is the share of cluster registers between the SRAM columns, west the share of"
puts "delay and CORDIC registers under the 256x48, east the share of statistics SRAM side and"
puts "output registers under the 256x64."
