# Check of the antenna values in the block's abstract
#
# For each signal pin the routed layout gives:
#   gate area  the gate area of every cell input on the pin's net
#   diff area  the diffusion of every cell output and antenna diode on it
#   metal area the net's wire inside the block, on each routing layer
# An input that no cell reads (the AHB attributes that the block ignores) has
# no gate area and carries only its wire. The abstract must carry, under each
# PIN, the same gate area (oxide 1) and diffusion area, and a pin with wire
# inside must carry a partial metal area. The chip's router judges the wires
# that it adds to each pin by these values.
#
# The table goes to ANTENNA_TABLE, one pin a line:
#   pin direction gate_um2 diff_um2 layer=metal_um2 ...

foreach name {VIEWS_TECH_LEF VIEWS_LEFS VIEWS_DEF ABSTRACT_FILE ANTENNA_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views-antenna: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS) $::env(VIEWS_DEF) $::env(ABSTRACT_FILE)] {
  if { ![file exists $file] } {
    puts "views-antenna: FAIL, $file is missing"
    exit 1
  }
}

foreach lef [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the first element of each {area layer} pair
proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

set rows {}
set missing {}
set unread {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    lappend missing $name
    continue
  }
  set gate 0.0
  set diff 0.0
  set readers 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr readers
    }
    set mterm [$iterm getMTerm]
    set model [$mterm getDefaultAntennaModel]
    if { $model ne "NULL" && $model ne "" } {
      set gate [expr {$gate + [area_sum [$model getGateArea]]}]
    }
    set diff [expr {$diff + [area_sum [$mterm getDiffArea]]}]
  }
  # Wire area on each routing layer
  set metal [dict create]
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set area [expr {double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
      dict set metal $layer [expr {[expr {[dict exists $metal $layer] ? [dict get $metal $layer] : 0.0}] + $area}]
    }
  }
  set direction [$bterm getIoType]
  if { $direction eq "INPUT" && $readers > 0 && $gate <= 0 } {
    lappend missing "$name (input read by cells without gate area)"
  }
  if { $direction eq "INPUT" && $readers == 0 } {
    lappend unread $name
  }
  if { $direction eq "OUTPUT" && $diff <= 0 } {
    lappend missing "$name (output without driver)"
  }
  set row [list $name $direction [format %.4f $gate] [format %.4f $diff]]
  foreach layer [lsort [dict keys $metal]] {
    lappend row "$layer=[format %.4f [dict get $metal $layer]]"
  }
  lappend rows $row
}
if { [llength $missing] > 0 } {
  puts "views-antenna: FAIL, [llength $missing] pins without antenna values: [lrange $missing 0 9]"
  exit 1
}

set table [open $::env(ANTENNA_TABLE) w]
foreach row $rows {
  puts $table [join $row " "]
}
close $table

# Largest of the {area layer} pairs: the abstract gives a pin's gate and
# diffusion areas as seen from each layer of its wire, the highest layer
# seeing them all
proc area_max {pairs} {
  set largest 0.0
  foreach pair $pairs {
    set largest [expr {max($largest, [lindex $pair 0])}]
  }
  return $largest
}

# Read the abstract's pins as a library cell
read_lef -library $::env(ABSTRACT_FILE)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster [$block getName]]
  if { $found ne "NULL" && $found ne "" } {
    set master $found
  }
}
if { $master eq "" } {
  puts "views-antenna: FAIL, $::env(ABSTRACT_FILE) has no macro [$block getName]"
  exit 1
}
set faults {}
set checked 0
foreach row $rows {
  lassign $row name direction gate diff
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" || $mterm eq "" } {
    lappend faults "$name: no pin in the abstract"
    continue
  }
  set model [$mterm getDefaultAntennaModel]
  set lef_gate 0.0
  if { $model ne "NULL" && $model ne "" } {
    set lef_gate [area_max [$model getGateArea]]
  }
  set lef_diff [area_max [$mterm getDiffArea]]
  if { abs($lef_gate - $gate) > 0.001 } {
    lappend faults "$name: gate area $lef_gate in the abstract, $gate in the layout"
  }
  if { abs($lef_diff - $diff) > 0.001 } {
    lappend faults "$name: diffusion area $lef_diff in the abstract, $diff in the layout"
  }
  set lef_metal [dict create]
  foreach pair [$mterm getPartialMetalArea] {
    lassign $pair area layer
    dict incr lef_metal [$layer getName] 0
    dict set lef_metal [$layer getName] [expr {[dict get $lef_metal [$layer getName]] + $area}]
  }
  set wire_total 0.0
  foreach item [lrange $row 4 end] {
    lassign [split $item =] layer area
    set wire_total [expr {$wire_total + $area}]
  }
  if { $wire_total > 0 && [dict size $lef_metal] == 0 } {
    lappend faults "$name: no partial metal area in the abstract, $wire_total um2 of wire in the layout"
  }
  incr checked
}
if { [llength $faults] > 0 } {
  puts "views-antenna: FAIL, [llength $faults] faults in the abstract's antenna values, such as:"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  exit 1
}
puts "views-antenna: PASS, the abstract's antenna values agree with the layout on $checked signal pins;\
 [llength $unread] inputs are read by no cell and carry only their wire: $unread"
