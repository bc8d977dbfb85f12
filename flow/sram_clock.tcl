# SRAM clock advance

set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set fanout_limit 8

# Return the driving instance of a net, or NULL at a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the loads on a net
proc net_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Return {net upright} for every net of a clock tree, walking down from a net
# through buffers and inverters and stopping at clock gates
proc tree_nets { start } {
  set found {}
  set pending [list [list $start 1]]
  while { [llength $pending] } {
    set pending [lassign $pending entry]
    lappend found $entry
    lassign $entry net upright
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        set output [[$inst findITerm X] getNet]
        set next $upright
      } elseif { [string match sg13g2_inv_* $master] } {
        set output [[$inst findITerm Y] getNet]
        set next [expr { !$upright }]
      } else {
        continue
      }
      if { $output ne "NULL" } {
        lappend pending [list $output $next]
      }
    }
  }
  return $found
}

# Return the late clock arrival at a pin at the slow corner, in ns
proc late_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# List the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [$inst getName]
  }
}

# Measure the mean late arrival at the clk_core registers, clock gates left out
set total 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match *lgcp* $cell] || [string match RM_IHPSG13_* $cell] } {
    continue
  }
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
set mean [expr { $total / $count }]
set target [expr { $mean - $advance }]
puts [format "SRAM clock: mean register arrival %.3f ns over %d registers, SRAM target %.3f ns" $mean $count $target]

# Return the point 10 um off an SRAM's clock pin, away from the SRAM, in dbu
proc pin_front { sram } {
  set box [[$sram findITerm A_CLK] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set step [ord::microns_to_dbu 10]
  if { [$sram getOrient] eq "MX" } {
    return [list $x [expr { [$box yMax] + $step }]]
  }
  return [list $x [expr { [$box yMin] - $step }]]
}

# Return the clock gate above an SRAM's clock pin, walking up through the
# tree's buffers and inverters, or NULL where the pin is ungated
proc sram_gate { sram } {
  set net [[$sram findITerm A_CLK] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      return $driver
    }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Build a chain of buffers of one master from a tree net to an SRAM clock pin,
# the first at the net's driver, so that the tree above sees one short load,
# and one at least every SRAM_CLOCK_REACH um. Return its instances and nets.
proc build_feed { sram candidate master index } {
  set block [ord::get_db_block]
  lassign [[net_driver $candidate] getLocation] start_x start_y
  lassign [pin_front $sram] end_x end_y
  set length [ord::dbu_to_microns [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]]
  set count [expr { max(1, int(ceil($length / $::env(SRAM_CLOCK_REACH)))) }]
  set insts {}
  set nets {}
  set previous $candidate
  for { set step 1 } { $step <= $count } { incr step } {
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$step"]
    set net [odb::dbNet_create $block "sram_clock_${index}_$step"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    set share [expr { double($step - 1) / $count }]
    $buffer setLocation [expr { round($start_x + $share * ($end_x - $start_x)) }] \
      [expr { round($start_y + $share * ($end_y - $start_y)) }]
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $net
    set previous $net
  }
  [$sram findITerm A_CLK] connect $previous
  return [list $insts $nets]
}

# Take a chain out again
proc remove_feed { sram feed } {
  lassign $feed insts nets
  [$sram findITerm A_CLK] disconnect
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Return {net arrival x y} for the upright nets among the given tree nets that
# can take one more load, with the late arrival at their driver
proc tap_list { entries } {
  set taps {}
  foreach entry $entries {
    lassign $entry net upright
    set driver [net_driver $net]
    if { !$upright || $driver eq "NULL" || [net_loads $net] >= $::fanout_limit } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [[$iterm getMTerm] getName]
      }
    }
    lassign [$driver getLocation] x y
    lappend taps [list $net [late_arrival "[$driver getName]/$output"] $x $y]
  }
  return $taps
}
set ::fanout_limit $fanout_limit
set free_taps [tap_list [tree_nets [[$block findBTerm clk_core] getNet]]]
puts "SRAM clock: [llength $free_taps] upright nets of the ungated tree with room for a load"

# Feed each SRAM clock pin through its own chain of buffers from the tree net
# that brings it nearest the target. An SRAM behind a clock gate takes a net of
# that gate's own subtree, so that it stops with the logic around it. The nets
# are ranked by their arrival plus an estimate of the chain, the best few are
# built and timed with the strongest buffer, and the best two with each buffer.
set hop_delay $::env(SRAM_CLOCK_HOP_DELAY)
set trials 10
set index 0
foreach name $srams {
  set block [ord::get_db_block]
  set sram [$block findInst $name]
  set pin_name "$name/A_CLK"
  set before [late_arrival $pin_name]
  set gate [sram_gate $sram]
  if { $gate eq "NULL" } {
    set taps $free_taps
  } else {
    set taps [tap_list [tree_nets [[$gate findITerm GCLK] getNet]]]
  }
  [$sram findITerm A_CLK] disconnect
  lassign [pin_front $sram] front_x front_y
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    if { [net_loads $net] >= $fanout_limit } {
      continue
    }
    set length [ord::dbu_to_microns [expr { abs($front_x - $x) + abs($front_y - $y) }]]
    set hops [expr { max(1, int(ceil($length / $::env(SRAM_CLOCK_REACH)))) }]
    lappend ranked [list [expr { abs($arrival + $hops * $hop_delay - $target) }] $net]
  }
  set timed {}
  set strongest [lindex $::env(SRAM_CLOCK_BUFFERS) end]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr { $trials - 1 }]] {
    set candidate [lindex $entry 1]
    set feed [build_feed $sram $candidate [[ord::get_db] findMaster $strongest] $index]
    estimate_parasitics -placement
    lappend timed [list [expr { abs([late_arrival $pin_name] - $target) }] $candidate]
    remove_feed $sram $feed
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $timed] 0 1] {
    set candidate [lindex $entry 1]
    foreach master_name $::env(SRAM_CLOCK_BUFFERS) {
      set feed [build_feed $sram $candidate [[ord::get_db] findMaster $master_name] $index]
      estimate_parasitics -placement
      set arrival [late_arrival $pin_name]
      remove_feed $sram $feed
      if { $best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target) } {
        set best [list $arrival $candidate $master_name]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 9081 "No tree net can feed the clock of $name."
  }

  # Keep the best chain, out of the reach of later repairs
  lassign $best arrival candidate master_name
  lassign [build_feed $sram $candidate [[ord::get_db] findMaster $master_name] $index] insts nets
  foreach object [concat $insts $nets] {
    set_dont_touch [$object getName]
  }
  set gate_name [expr { $gate eq "NULL" ? "ungated" : "behind [$gate getName]" }]
  puts [format "SRAM clock: %-48s %s, %d cells, %-13s from %-22s arrival %.3f ns, was %.3f ns" \
    $name $gate_name [llength $insts] $master_name [$candidate getName] $arrival $before]
  incr index
}
estimate_parasitics -placement
