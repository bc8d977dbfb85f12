# Lane port registers

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set row [row_height]
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set die [$block getDieArea]
set die_middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set search_rows 3

# Return {flop gates} for each flop whose D pin a net reaches through at most two gates
proc flops_after { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master findMTerm CLK] ne "NULL" } {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend found [list $inst $depth]
      }
    } elseif { $depth < 2 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[flops_after [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# Return {flop gates} for each flop whose Q pin reaches a net through at most two gates
proc flops_before { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master findMTerm CLK] ne "NULL" } {
      lappend found [list $inst $depth]
    } elseif { $depth < 2 && ![$master isBlock] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend found {*}[flops_before [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# Note the rows already taken by fixed cells, such as the capture flops
set taken [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} } {
    continue
  }
  set box [$inst getBBox]
  set index [expr { round(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row) }]
  dict lappend taken $index [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Return the left edge of the first gap of a width in a row, from an edge inwards
proc free_x { spans start width inward } {
  set x $start
  set moved 1
  while { $moved } {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if { $x < $right && $x + $width > $left } {
        set x [expr { $inward > 0 ? $right : $left - $width }]
        set moved 1
      }
    }
  }
  return $x
}

# Pair each lane port register with the pin that reaches it through the fewest gates
set wishes [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![regexp {^(sym_|freq_|dem_)} $name] || [$port getNet] eq "NULL" } {
    continue
  }
  set pin [$port getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set pin_y [ord::dbu_to_microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  if { [$port getIoType] eq "INPUT" } {
    set flops [flops_after [$port getNet] 0]
  } else {
    set flops [flops_before [$port getNet] 0]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 9071 "Port $name reaches no register within two gates."
  }
  foreach entry $flops {
    lassign $entry inst gates
    set key [$inst getName]
    if { ![dict exists $wishes $key] || $gates < [lindex [dict get $wishes $key] 0] } {
      dict set wishes $key [list $gates $pin_y $pin_x $name $inst]
    }
  }
}

# Fix each register in the free site nearest its pin, against the core edge
set fixed 0
foreach wish [lsort -real -index 1 [dict values $wishes]] {
  lassign $wish gates pin_y pin_x name inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set inward [expr { $pin_x < $die_middle ? 1 : -1 }]
  set edge [expr { $inward > 0 ? $core_left : $core_right - $width }]
  set home [expr { round(($pin_y - $row / 2.0 - $core_bottom) / $row) }]
  set best ""
  for { set offset -$search_rows } { $offset <= $search_rows } { incr offset } {
    set index [expr { $home + $offset }]
    set spans [expr { [dict exists $taken $index] ? [dict get $taken $index] : {} }]
    set x [free_x $spans $edge $width $inward]
    set cost [expr { abs($x - $edge) + abs($offset) * $row }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $index $x]
    }
  }
  lassign $best cost index x
  set x [expr { $core_left + round(($x - $core_left) / $site) * $site }]
  $inst setOrient [expr { $index % 2 == 0 ? "R0" : "MX" }]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr { $core_bottom + $index * $row }]]
  $inst setPlacementStatus FIRM
  dict lappend taken $index [list $x [expr { $x + $width }]]
  incr fixed
}
puts "Port registers: $fixed fixed at the sym_, freq_ and dem_ pins"
