# SRAM end keep-outs

set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set size $::env(SRAM_END_KEEPOUT)

# Keep cells out of a strip along each SRAM's end that faces the middle of the
# core, from beyond its pin edge to its far edge. Every net that crosses a band
# runs round this end, next to the pins, and global routing overflowed there.
set die [$block getDieArea]
set die_middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set count 0
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set bounds [$sram getBBox]
  set left [ord::dbu_to_microns [$bounds xMin]]
  set right [ord::dbu_to_microns [$bounds xMax]]
  set bottom [ord::dbu_to_microns [$bounds yMin]]
  set top [ord::dbu_to_microns [$bounds yMax]]
  if { ($left + $right) / 2.0 < $die_middle } {
    set x0 [expr { $right + $halo_x }]
  } else {
    set x0 [expr { $left - $halo_x - $size }]
  }
  if { [$sram getOrient] eq "MX" } {
    set y0 $bottom
    set y1 [expr { $top + $size }]
  } else {
    set y0 [expr { $bottom - $size }]
    set y1 $top
  }
  create_blockage -region [list $x0 $y0 [expr { $x0 + $size }] $y1]
  incr count
}
puts "SRAM ends: $count keep-outs of $size um beside the SRAMs"
