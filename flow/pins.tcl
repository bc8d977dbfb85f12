# Pin placement

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_count]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
lassign [core_box] core_left core_bottom core_right core_top
set edge_layer_west Metal3
set edge_layer_east Metal3
set edge_layer_south Metal4
set pin_pitch 1.92
set span_margin 10.0

# Split a port name into its base and bit
proc port_base { name } {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name 0]
}

# Place pins evenly over a stretch of a west or east edge
proc place_column { names layer x bottom top } {
  set pitch [expr { ($top - $bottom) / [llength $names] }]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list $x [expr { $bottom + ($index + 0.5) * $pitch }]]
    incr index
  }
}

# Measure every bus
set widths [dict create]
foreach port [$block getBTerms] {
  lassign [port_base [$port getName]] base bit
  dict incr widths $base
}

# Sort the lane ports by bus and bit
set west_order {sym_valid sym_frame_start sym_pilot sym_modcod_valid sym_modcod sym_i sym_q freq_estimate}
set east_order {dem_valid dem_point dem_radius dem_angle}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set west($lane) {}
  set east($lane) {}
}
set south_middle {}
set south_scan {}
foreach port [$block getBTerms] {
  set name [$port getName]
  lassign [port_base $name] base bit
  if { $base in [concat $west_order $east_order] } {
    set lane [expr { $bit / ([dict get $widths $base] / $lanes) }]
  }
  if { [lsearch -exact $west_order $base] >= 0 } {
    lappend west($lane) [list [lsearch -exact $west_order $base] $bit $name]
  } elseif { [lsearch -exact $east_order $base] >= 0 } {
    lappend east($lane) [list [lsearch -exact $east_order $base] $bit $name]
  } elseif { $base in {scan_in scan_out} && $bit < $::env(SCAN_CORE_CHAINS) } {
    lappend south_scan [list $bit $name]
  } elseif { [string match ahb_* $name] || $base in {clk_fabric scan_en scan_mode scan_in scan_out} } {
    lappend south_middle $name
  } elseif { $name ni {clk_core rst_core_n} } {
    utl::error FLW 9021 "Port $name has no edge assigned."
  }
}

# Place each lane's ports within the rows of its own strip
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lassign [lane_cell_span $lane] bottom top
  set bottom [expr { $bottom + $span_margin }]
  set top [expr { $top - $span_margin }]
  set names {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $west($lane)]] {
    lappend names [lindex $entry 2]
  }
  place_column $names $edge_layer_west $die_left $bottom $top
  set names {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $east($lane)]] {
    lappend names [lindex $entry 2]
  }
  place_column $names $edge_layer_east $die_right $bottom $top
}

# Place the core clock and reset at the boundary of lanes 1 and 2
set boundary [lindex [lane_strip 1] 1]
place_pin -pin_name clk_core -layer $edge_layer_west -force_to_die_boundary \
  -location [list $die_left [expr { $boundary + 2.52 }]]
place_pin -pin_name rst_core_n -layer $edge_layer_west -force_to_die_boundary \
  -location [list $die_left [expr { $boundary - 2.52 }]]

# Wish south positions: register block pins in the middle, each core chain under its column
set wishes {}
set middle [expr { ($core_left + $core_right) / 2.0 }]
set index 0
foreach name [lsort -dictionary $south_middle] {
  set offset [expr { ($index - [llength $south_middle] / 2.0) * $pin_pitch }]
  lappend wishes [list [expr { $middle + $offset }] $name]
  incr index
}
set column [expr { ($core_right - $core_left) / $::env(SCAN_CORE_CHAINS) }]
foreach entry $south_scan {
  lassign $entry chain name
  set side [expr { [string match scan_in* $name] ? -1 : 1 }]
  set x [expr { $core_left + ($chain + 0.5) * $column + $side * $pin_pitch / 2.0 }]
  lappend wishes [list $x $name]
}

# Place the south pins in order of their wishes, at least one pitch apart
set x [expr { $core_left + $pin_pitch }]
foreach entry [lsort -real -index 0 $wishes] {
  lassign $entry wish name
  set x [expr { max($wish, $x) }]
  place_pin -pin_name $name -layer $edge_layer_south -force_to_die_boundary \
    -location [list $x $die_bottom]
  set x [expr { $x + $pin_pitch }]
}

# Check that every port is placed
foreach port [$block getBTerms] {
  if { [$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    utl::error FLW 9022 "Port [$port getName] is not placed."
  }
}
puts "Pins: [llength [$block getBTerms]] ports placed"
