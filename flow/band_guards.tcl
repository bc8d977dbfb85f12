# Band guards for global placement

source [file join [file dirname [info script]] lanes.tcl]

# Return the guard boxes. Each lane that shares a band keeps one SRAM column,
# and its rows in the other column are closed, but for BAND_GUARD_SRAM um next
# to its SRAMs and BAND_GUARD_EDGE um at the core edge for the port cells. In
# bands 0, 2 and so on the lower lane keeps the west column, in the others the
# upper lane, so that each half of the core mirrors the other.
proc band_guard_boxes { } {
  lassign [core_box] core_left core_bottom core_right core_top
  set delay_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::sram_delay_master] getWidth]]
  set table_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::sram_table_master] getWidth]]
  set lanes [lane_count]
  set boxes {}
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    if { $lane % 2 == 0 && $lane + 1 >= $lanes } {
      continue
    }
    set lower [expr { $lane % 2 == 0 }]
    set band [expr { $lane / 2 }]
    if { $lower != ($band % 2 == 1) } {
      set left [expr { $core_right - $table_width }]
      set right [expr { $core_right - $::env(BAND_GUARD_EDGE) }]
    } elseif { !$::env(BAND_GUARD_WEST) } {
      continue
    } else {
      set left [expr { $core_left + $::env(BAND_GUARD_EDGE) }]
      set right [expr { $core_left + $delay_width }]
    }
    lassign [lane_cell_span $lane] bottom top
    if { $lower } {
      set top [expr { $top - $::env(BAND_GUARD_SRAM) }]
    } else {
      set bottom [expr { $bottom + $::env(BAND_GUARD_SRAM) }]
    }
    if { $top > $bottom } {
      lappend boxes [list $left $bottom $right $top]
    }
  }
  return $boxes
}

# Block the guard boxes, so that no lane spills across a band, where the
# SRAMs leave no vertical routing layer
proc add_band_guards { } {
  foreach box [band_guard_boxes] {
    create_blockage -region $box
    puts [format "Band guard: %.2f %.2f %.2f %.2f" {*}$box]
  }
}

# Free the guard boxes again for repair, clock tree and hold cells
proc remove_band_guards { } {
  set removed 0
  foreach box [band_guard_boxes] {
    set wanted [lmap value $box { ord::microns_to_dbu $value }]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set area [$blockage getBBox]
      if { [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] eq $wanted } {
        odb::dbBlockage_destroy $blockage
        incr removed
        break
      }
    }
  }
  if { $removed != [llength [band_guard_boxes]] } {
    utl::error FLW 9091 "Found $removed of [llength [band_guard_boxes]] band guards."
  }
  puts "Band guards: $removed removed"
}
