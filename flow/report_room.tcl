# Room at the pending-write registers

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_count]
set ::reach [ord::microns_to_dbu $::env(ROOM_REACH)]

# Return the union of sorted {left right} intervals
proc merge_spans { spans } {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if { [llength $merged] && $left <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $right) }]
    } else {
      lappend merged [list $left $right]
    }
  }
  return $merged
}

# Return the length that two sorted interval lists share
proc shared_length { first second } {
  set total 0
  foreach span $first {
    lassign $span left right
    foreach other $second {
      lassign $other other_left other_right
      if { $other_left >= $right } {
        break
      }
      set overlap [expr { min($right, $other_right) - max($left, $other_left) }]
      if { $overlap > 0 } {
        incr total $overlap
      }
    }
  }
  return $total
}

# Sort the standard cells and the hard placement blockages into their rows
array unset ::taken
array unset ::closed
set ::rows [$block getRows]
set ::row_height [[[lindex $::rows 0] getSite] getHeight]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $::row_height } {
    lappend ::taken($y) [list [$box xMin] [$box xMax]]
  }
  incr cell_count
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
set mean_area [expr { $cell_area / $cell_count }]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set box [$blockage getBBox]
  foreach row $::rows {
    set y [[$row getBBox] yMin]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      lappend ::closed($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# Return {reach cells keep-out} in um2 of the row area within reach of any of
# a list of points
proc room_near { points } {
  set near 0
  set used 0
  set kept 0
  foreach row $::rows {
    set box [$row getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set spans {}
    foreach point $points {
      lassign $point x y
      set dy [expr { abs($middle - $y) }]
      if { $dy > $::reach } {
        continue
      }
      set dx [expr { round(sqrt(double($::reach) * $::reach - double($dy) * $dy)) }]
      set left [expr { max($x - $dx, [$box xMin]) }]
      set right [expr { min($x + $dx, [$box xMax]) }]
      if { $right > $left } {
        lappend spans [list $left $right]
      }
    }
    if { [llength $spans] == 0 } {
      continue
    }
    set spans [merge_spans $spans]
    set y [$box yMin]
    set cells {}
    if { [info exists ::taken($y)] } {
      set cells [merge_spans $::taken($y)]
    }
    set keepouts {}
    if { [info exists ::closed($y)] } {
      set keepouts [merge_spans $::closed($y)]
    }
    foreach span $spans {
      incr near [expr { [lindex $span 1] - [lindex $span 0] }]
    }
    incr used [shared_length $spans $cells]
    incr kept [shared_length $spans $keepouts]
  }
  set height [ord::dbu_to_microns $::row_height]
  return [list [expr { [ord::dbu_to_microns $near] * $height }] [expr { [ord::dbu_to_microns $used] * $height }] \
    [expr { [ord::dbu_to_microns $kept] * $height }]]
}

# Report, for each lane, the rows within reach of its pending-write registers'
# centre and of any one of them: their cells, keep-outs and the free rest
set report [open $::env(REPORTS_DIR)/room.rpt w]
set header [format "%-4s %-10s %9s %-16s %9s %9s %8s %9s %9s %6s" \
  lane around registers "centre (um)" "reach um2" "cells um2" density "keep-out" "free um2" cells]
set lines [list "Rows within $::env(ROOM_REACH) um of the pending-write registers. Density leaves out the keep-outs; free is neither cell nor keep-out,\
also counted in cells of the mean area, [format %.1f $mean_area] um2" $header]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match *u_centroid.pending_* $name] && [lane_of $name] == $lane } {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend points [list $x $y]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 9111 "Lane $lane has no pending-write register."
  }
  set centre [list [expr { round($sum_x / [llength $points]) }] [expr { round($sum_y / [llength $points]) }]]
  foreach {around group} [list centre [list $centre] registers $points] {
    lassign [room_near $group] near_area used_area kept_area
    set free_area [expr { $near_area - $used_area - $kept_area }]
    lappend lines [format "%-4d %-10s %9d %-16s %9.0f %9.0f %7.1f%% %9.0f %9.0f %6.0f" \
      $lane $around [llength $points] [format "%.0f %.0f" {*}[lmap value $centre { ord::dbu_to_microns $value }]] \
      $near_area $used_area [expr { 100.0 * $used_area / ($near_area - $kept_area) }] $kept_area $free_area [expr { $free_area / $mean_area }]]
  }
}
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
