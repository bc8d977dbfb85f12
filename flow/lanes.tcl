# Lane strips and SRAM bands

set ::sram_delay_master RM_IHPSG13_1P_256x48_c2_bm_bist
set ::sram_table_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Return the lane number in an instance name, or -1
proc lane_of { name } {
  if { [regexp {lane[^0-9.]{0,3}([0-9]+)} $name -> lane] } {
    return $lane
  }
  return -1
}

# Count lanes by their delay SRAMs, once a session
proc lane_count { } {
  if { [info exists ::lane_total] } {
    return $::lane_total
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::sram_delay_master } {
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 9001 "No $::sram_delay_master instance found."
  }
  set ::lane_total $count
  return $count
}

# Return the core box in microns
proc core_box { } {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Return the row height in microns
proc row_height { } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [ord::dbu_to_microns [[$row getSite] getHeight]]
}

# Return the SRAM height in microns
proc sram_height { } {
  set master [[ord::get_db] findMaster $::sram_delay_master]
  return [ord::dbu_to_microns [$master getHeight]]
}

# Return {bottom top} of a lane's strip
proc lane_strip { lane } {
  lassign [core_box] core_left core_bottom core_right core_top
  set strip [expr { ($core_top - $core_bottom) / [lane_count] }]
  return [list [expr { $core_bottom + $lane * $strip }] [expr { $core_bottom + ($lane + 1) * $strip }]]
}

# Return {bottom orientation} of a lane's SRAM row.
# Even lanes sit below their band and face down (R0); odd lanes sit above it
# and are mirrored (MX) so their pins face up. A last lane without a partner
# keeps its SRAMs at the top of the core, facing down.
proc sram_row { lane } {
  set height [sram_height]
  set gap $::env(SRAM_BAND_GAP)
  set rows_below [expr { round(($height + $gap / 2.0) / [row_height]) }]
  if { $lane % 2 == 1 } {
    lassign [sram_row [expr { $lane - 1 }]] lower_bottom
    return [list [expr { $lower_bottom + $height + $gap }] MX]
  }
  if { $lane == [lane_count] - 1 } {
    lassign [core_box] core_left core_bottom core_right core_top
    return [list [expr { $core_top - $height }] R0]
  }
  set boundary [lindex [lane_strip $lane] 1]
  return [list [expr { $boundary - $rows_below * [row_height] }] R0]
}

# Return {bottom top} of the rows that a lane's standard cells share with its SRAMs
proc lane_cell_span { lane } {
  lassign [lane_strip $lane] strip_bottom strip_top
  lassign [sram_row $lane] sram_bottom orientation
  if { $orientation eq "MX" } {
    return [list [expr { $sram_bottom + [sram_height] }] $strip_top]
  }
  return [list $strip_bottom $sram_bottom]
}
