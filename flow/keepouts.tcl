# Placement keep-outs for the late change

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_count]

# Measure the mean standard-cell area
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    incr cell_count
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set mean_area [expr { $cell_area / $cell_count }]

# Block a box of free sites for a number of cells of a mean area, centred on a
# set of instances and moved off any SRAM that it would cover
proc reserve { insts cells mean_area label } {
  set site_width [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set row [row_height]
  lassign [core_box] core_left core_bottom core_right core_top
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    set sum_y [expr { $sum_y + [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  }
  set centre_x [expr { $sum_x / [llength $insts] }]
  set centre_y [expr { $sum_y / [llength $insts] }]
  set area [expr { $cells * $mean_area }]
  set rows [expr { max(1, round(sqrt($area) / $row)) }]
  set height [expr { $rows * $row }]
  set width [expr { ceil($area / $height / $site_width) * $site_width }]
  set left [expr { $core_left + round(($centre_x - $width / 2.0 - $core_left) / $site_width) * $site_width }]
  set lower [expr { $core_bottom + round(($centre_y - $height / 2.0 - $core_bottom) / $row) * $row }]
  set left [expr { min(max($left, $core_left), $core_right - $width) }]
  set lower [expr { min(max($lower, $core_bottom), $core_top - $height) }]
  foreach sram [[ord::get_db_block] getInsts] {
    if { ![[$sram getMaster] isBlock] } {
      continue
    }
    set bounds [$sram getBBox]
    set sram_bottom [ord::dbu_to_microns [$bounds yMin]]
    set sram_top [ord::dbu_to_microns [$bounds yMax]]
    if { $left < [ord::dbu_to_microns [$bounds xMax]] && $left + $width > [ord::dbu_to_microns [$bounds xMin]]
         && $lower < $sram_top && $lower + $height > $sram_bottom } {
      if { $centre_y > ($sram_bottom + $sram_top) / 2.0 } {
        set lower [expr { $core_bottom + ceil(($sram_top - $core_bottom) / $row) * $row }]
      } else {
        set lower [expr { $core_bottom + floor(($sram_bottom - $core_bottom) / $row) * $row - $height }]
      }
    }
  }
  create_blockage -region [list $left $lower [expr { $left + $width }] [expr { $lower + $height }]]
  puts [format "Keep-out %-24s %4d cells %7.0f um2 at (%.2f %.2f) %.2f x %.2f um, %d instances around it" \
    $label $cells [expr { $width * $height }] $left $lower $width $height [llength $insts]]
}
puts [format "Keep-outs: mean cell area %.2f um2" $mean_area]

# Reserve room beside each lane's upper byte of the held error, where the
# late change's judgement and the bound registers go
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {u_centroid\.pending_error\\?\[(\d+)\\?\]} $name -> bit] && $bit >= 8 && [lane_of $name] == $lane } {
      lappend insts $inst
    }
  }
  if { [llength $insts] == 0 } {
    utl::error FLW 9051 "Lane $lane has no held error register."
  }
  reserve $insts $::env(KEEPOUT_LANE_CELLS) $mean_area "lane $lane held error"
}

# Give the held error's registers the stronger drive, since the judgement's
# first level loads both their outputs
set error_master [[ord::get_db] findMaster $::env(KEEPOUT_ERROR_FLOP_CELL)]
set upsized 0
foreach inst [$block getInsts] {
  if { [regexp {u_centroid\.pending_error\\?\[\d+\\?\]} [$inst getName]] } {
    if { [[$inst getMaster] getName] ne [$error_master getName] && ![$inst swapMaster $error_master] } {
      utl::error FLW 9053 "[$inst getName] takes no [$error_master getName]."
    }
    incr upsized
  }
}
puts "Keep-outs: $upsized held error registers at [$error_master getName]"

# Reserve room in the register block
set insts {}
foreach inst [$block getInsts] {
  if { [string match u_regs.* [$inst getName]] } {
    lappend insts $inst
  }
}
if { [llength $insts] == 0 } {
  utl::error FLW 9052 "The register block has no instances."
}
reserve $insts $::env(KEEPOUT_REGS_CELLS) $mean_area "register block"
