# SRAM read capture flops

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set row [row_height]
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set depth 4
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Fix the flop behind each read data pin in the rows that the pins face, under
# its pin where it fits. The read data arrives late in the cycle, so the
# capture must not wander towards the logic it feeds. The rows start beyond the
# SRAM halo, because rows within it are cut and a rail on the SRAM's edge
# would touch its Metal1 obstruction.
set fixed 0
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set bounds [$sram getBBox]
  if { [$sram getOrient] eq "MX" } {
    set sram_top [ord::dbu_to_microns [$bounds yMax]]
    set first [expr { $core_bottom + ceil(($sram_top + $halo_y - $core_bottom) / $row - 1e-6) * $row }]
    set step $row
  } else {
    set sram_bottom [ord::dbu_to_microns [$bounds yMin]]
    set first [expr { $core_bottom + floor(($sram_bottom - $halo_y - $core_bottom) / $row + 1e-6) * $row - $row }]
    set step [expr { -$row }]
  }

  # Pair each read data pin with the flop it drives
  set flops {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "D" } {
        lappend flops [list $pin_x [$load getInst]]
      }
    }
  }

  # Place them west to east, each in the row where it lands nearest its pin
  for { set level 0 } { $level < $depth } { incr level } {
    set row_end($level) $core_left
  }
  foreach entry [lsort -real -index 0 $flops] {
    lassign $entry pin_x inst
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set wish [expr { $core_left + round(($pin_x - $width / 2.0 - $core_left) / $site) * $site }]
    set wish [expr { min($wish, $core_right - $width) }]
    set best_level 0
    set best_x [expr { max($wish, $row_end(0)) }]
    for { set level 1 } { $level < $depth } { incr level } {
      set x [expr { max($wish, $row_end($level)) }]
      if { $x - $wish < $best_x - $wish } {
        set best_level $level
        set best_x $x
      }
    }
    set y [expr { $first + $best_level * $step }]
    set row_index [expr { round(($y - $core_bottom) / $row) }]
    $inst setOrient [expr { $row_index % 2 == 0 ? "R0" : "MX" }]
    $inst setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set row_end($best_level) [expr { $best_x + $width }]
    incr fixed
  }
}
puts "Capture flops: $fixed fixed at the SRAM read data pins"
