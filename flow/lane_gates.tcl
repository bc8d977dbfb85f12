# Lane clock gates

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set share $::env(LANE_GATE_SHARE)

# Return the instance that drives a net, or NULL
proc net_source { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Move each delay SRAM's clock gate part of the way from the centre of its
# other loads towards the SRAM's clock pin, so that the gated subtree can feed
# the SRAM early over a short chain. The gate is then legalized and fixed, so
# that the tree is built around it.
set moved {}
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne $::sram_delay_master } {
    continue
  }
  set clock_net [[$sram findITerm A_CLK] getNet]
  set gate [net_source $clock_net]
  if { $gate eq "NULL" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]] } {
    utl::error FLW 9101 "The clock of [$sram getName] comes from no clock gate."
  }

  # Find the centre of the gate's other loads
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || $inst eq $sram } {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr loads
  }
  if { $loads == 0 } {
    utl::error FLW 9102 "The clock gate [$gate getName] has no load but [$sram getName]."
  }

  # Aim at the point a share of the way to the pin
  set pin [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set centre_x [expr { round($sum_x / $loads) }]
  set centre_y [expr { round($sum_y / $loads) }]
  set x [expr { round($centre_x + $share * ($pin_x - $centre_x)) }]
  set y [expr { round($centre_y + $share * ($pin_y - $centre_y)) }]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend moved [list $gate $sram $loads $old_x $old_y $centre_x $centre_y $pin_x $pin_y]
}

# Legalize the moved gates, then fix them
detailed_placement
foreach entry $moved {
  lassign $entry gate sram loads old_x old_y centre_x centre_y pin_x pin_y
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  puts [format "Lane gate %s: %d other loads centred at (%.0f %.0f), SRAM pin at (%.0f %.0f), moved from (%.0f %.0f) to (%.0f %.0f) um, %.0f um from the pin" \
    [$gate getName] $loads [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] \
    [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr { abs($pin_x - $x) + abs($pin_y - $y) }]]]
}
