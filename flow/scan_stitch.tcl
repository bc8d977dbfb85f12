# Scan chain stitching

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set band_rows 4

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Order flops along a U: up the west half in snaking bands, down the east half
proc order_u { flops band } {
  set flops [lsort -real -index 0 $flops]
  set half [expr { [llength $flops] / 2 }]
  set order {}
  foreach side {west east} part [list [lrange $flops 0 [expr { $half - 1 }]] [lrange $flops $half end]] {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr { int(floor([lindex $flop 1] / $band)) }] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $side eq "east" } {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $bands $key]]
      if { !$forward } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr { !$forward }]
    }
  }
  return $order
}

# End a chain on a flop that is not a synchronizer's first stage. The wrappers
# cpr_sync and cpr_reset_sync name that flop first_stage.
proc safe_end { chain } {
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match *first_stage* [[lindex $chain $index 2] getName]] } {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 9041 "No chain end outside a synchronizer's first stage."
}

# Sort the scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  switch -- [clock_port [$inst findITerm CLK]] {
    clk_core { lappend core_flops $flop }
    clk_fabric { lappend fabric_flops $flop }
    default { utl::error FLW 9042 "Scan flop [$inst getName] is clocked by neither clk_core nor clk_fabric." }
  }
}
puts "Scan flops: [llength $core_flops] on clk_core, [llength $fabric_flops] on clk_fabric"

# Cut the clk_core flops into columns of equal count, west to east
set band [expr { $band_rows * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]] }]
set core_flops [lsort -real -index 0 $core_flops]
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  set chains($chain) [safe_end [order_u [lrange $core_flops $first $last] $band]]
}
set chains($core_chains) [safe_end [order_u $fabric_flops $band]]

# Pick the buffer of the scan ports
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Link each chain from scan_in through SCD and Q to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]
for { set chain 0 } { $chain <= $core_chains } { incr chain } {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if { $input_port eq "NULL" || $output_port eq "NULL" } {
    utl::error FLW 9043 "Ports of scan chain $chain are missing."
  }

  # Take the chain input from its port through a buffer at the pin
  set port_net [$input_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $port_net
  }
  set receiver [odb::dbInst_create $block $buffer_master "scan_in_receiver_$chain"]
  [$receiver findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$receiver findITerm X] connect $previous
  $receiver setLocation [[$input_port getBBox] xMin] [[$block getCoreArea] yMin]
  $receiver setPlacementStatus PLACED

  # Feed each flop's scan data from the one before it
  foreach flop $chains($chain) {
    set inst [lindex $flop 2]
    set data [$inst findITerm SCD]
    if { [$data getNet] ne "NULL" } {
      $data disconnect
    }
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }

  # Give the output port a net of its own
  set port_net [$output_port getNet]
  if { $port_net ne "NULL" && [llength [$port_net getBTerms]] > 1 } {
    $output_port disconnect
    set port_net NULL
  }
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $output_port connect $port_net
  }

  # Free the output net from its tie cell
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$tie getITerms] {
        if { [$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
  }

  # Drive the output port from the last flop through a buffer at the pin
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $port_net
  set pin_box [$output_port getBBox]
  set core [$block getCoreArea]
  $driver setLocation [$pin_box xMin] [$core yMin]
  $driver setPlacementStatus PLACED

  # Record the chain
  set clock [expr { $chain < $core_chains ? "clk_core" : "clk_fabric" }]
  puts $report [format "%-6d %-10s %6d  %s / %s" $chain $clock [llength $chains($chain)] \
    [[lindex $chains($chain) 0 2] getName] [[lindex $chains($chain) end 2] getName]]
}
close $report
puts "Scan chains: [expr { $core_chains + 1 }] stitched, see scan_chains.rpt"
