# Floorplan outline

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_area [expr { [ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]] }]

# Sum cell and SRAM areas, counting each flop as a scan flop
set cell_count 0
set cell_area 0.0
set flop_count 0
set sram_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    incr sram_count
    set sram_area [expr { $sram_area + $area }]
  } elseif { [string match sg13g2_*dfrbp* [$master getName]] } {
    incr cell_count
    incr flop_count
    set cell_area [expr { $cell_area + $scan_area }]
  } else {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the core from the starting utilization and aspect ratio
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set target_area [expr { ($cell_area + $sram_area) / $utilization }]
set target_height [expr { sqrt($target_area / $::env(OUTLINE_ASPECT)) }]

# Give every lane strip a whole number of rows
set lanes [lane_count]
set rows_per_lane [expr { round($target_height / ($lanes * $site_height)) }]
set core_height [expr { $lanes * $rows_per_lane * $site_height }]
set core_width [expr { ceil($target_area / $core_height / $site_width) * $site_width }]

# Keep the core frozen at RTL freeze where it is given. The derivation above
# is then only printed, against the frozen size.
if { [info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne "" } {
  puts [format "  derived core         %.2f x %.2f um, not used" $core_width $core_height]
  lassign $::env(OUTLINE_CORE) core_width core_height
  set rows_per_lane [expr { round($core_height / ($lanes * $site_height)) }]
  if { abs($lanes * $rows_per_lane * $site_height - $core_height) > 1e-3 } {
    puts "outline: FAIL, the frozen core height $core_height is no whole number of rows a lane"
    exit 1
  }
}

# Keep the core on the site and row grid inside a plain margin
set margin_x [expr { ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(OUTLINE_MARGIN) / $site_height) * $site_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Print the derivation
puts "Outline derivation"
puts [format "  standard cells       %8d cells, %d flops counted as %s (%.2f um2 each)" \
  $cell_count $flop_count $::env(SCAN_FLOP_CELL) $scan_area]
puts [format "  cell area            %12.0f um2" $cell_area]
puts [format "  SRAM area            %12.0f um2 (%d SRAMs, %d lanes)" $sram_area $sram_count $lanes]
puts [format "  core area target     %12.0f um2 at %s%% utilization" $target_area $::env(OUTLINE_UTILIZATION)]
puts [format "  core                 %.2f x %.2f um (%d rows a lane, aspect %.3f)" \
  $core_width $core_height $rows_per_lane [expr { $core_width / $core_height }]]
puts [format "  utilization          %.2f %%" \
  [expr { 100.0 * ($cell_area + $sram_area) / ($core_width * $core_height) }]]
puts [format "  die                  %.2f x %.2f um (margin %.2f um in x, %.2f um in y)" \
  $die_width $die_height $margin_x $margin_y]
