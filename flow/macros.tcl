# SRAM placement

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_count]
lassign [core_box] core_left core_bottom core_right core_top

# Place each lane's SRAMs in its band row, delay SRAM west and table SRAM east,
# both flush with their core edge
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set lane [lane_of $name]
  if { $lane < 0 || $lane >= $lanes } {
    utl::error FLW 9031 "SRAM $name belongs to no lane."
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  switch -- [$master getName] \
    $::sram_delay_master { set x $core_left } \
    $::sram_table_master { set x [expr { $core_right - $width }] } \
    default { utl::error FLW 9032 "SRAM $name has an unexpected master [$master getName]." }
  lassign [sram_row $lane] y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "SRAM lane %d %-32s %-3s at (%.3f, %.3f)" $lane [$master getName] $orientation $x $y]
  incr placed
}
if { $placed != 2 * $lanes } {
  utl::error FLW 9033 "Placed $placed SRAMs for $lanes lanes."
}
