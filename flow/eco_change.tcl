# Late change on the routed database
#
# Adds the centroid-update gate to the signed-off layout: the GATE registers
# of the register block and of each lane, the copy of the bound held beside
# the pending write, the judgement of the held error against it, and the
# gates that cut the qualified pending-write registers with it. The logic
# comes from the patch netlist (ECO_PATCH_CELLS); the names of the new
# registers come from the synthesis of the changed RTL
# (ECO_NEW_REGISTERS), so that both netlists compare register for register.
# Clock trees, SRAMs, the power grid and the pins stay as they are. Existing
# cells are locked while the new ones are legalized, and only the nets on new
# cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_base.odb 6_final_base.sdc
set_propagated_clock [all_clocks]

foreach name {ECO_PATCH_CELLS ECO_NEW_REGISTERS ECO_CLOCK_LEAF_REACH ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CAP_SLOW ECO_CAP_FAST ECO_MOVES
              ECO_AREA_PER_PERIOD ECO_CLOCK_LEAF_LIMIT ECO_CLOCK_ARRIVAL_TOLERANCE ECO_TREE_FANOUT ECO_TREE_BRANCH ECO_TREE_ROOT ECO_BOUND_FLOP_CELL ECO_ROOM_AREA ECO_ROOM_REACH ECO_FANOUT_LIMIT ECO_FANOUT_BUFFER
              RCX_RULES TECH_LEF FILL_CELLS SCAN_FLOP_CELL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco-change: FAIL, $name is not set"
    exit 1
  }
}

set ::eco_report $::env(REPORTS_DIR)/6_0_change.rpt
set ::eco_stem 6_0_change
source [file join [file dirname [info script]] eco_timing.tcl]
source $::env(ECO_PATCH_CELLS)

# Read the new registers' names, one a line: GATE in the lanes and the
# register block, and the two forms of the bound held beside each pending write
set channel [open $::env(ECO_NEW_REGISTERS)]
set new_registers {}
foreach line [split [read $channel] "\n"] {
  set name [string trim [string map {\\ {}} $line]]
  if { $name eq "" } {
    continue
  }
  if { [regexp {^g_lane\[(\d+)\]\.u_lane\.u_control\.update_gate\[(\d+)\]\$} $name -> lane bit] } {
    lappend new_registers [list lane $lane $bit $name]
  } elseif { [regexp {^g_lane\[(\d+)\]\.u_lane\.u_centroid\.pending_bound_(not|less)\[(\d+)\]\$} $name -> lane form bit] } {
    lappend new_registers [list bound_$form $lane $bit $name]
  } elseif { [regexp {^u_regs\.update_gate\[(\d+)\]\$} $name -> index] } {
    lappend new_registers [list regs [expr { $index / 4 }] [expr { $index % 4 }] $name]
  } else {
    puts "eco-change: FAIL, $name is no register of the gate"
    exit 1
  }
}
close $channel

set block [ord::get_db_block]
set ::prefix eco_gate_
set port_buffers {}

# Index registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name -> base] } {
    dict set registers $base $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    puts "eco-change: FAIL, no register $name"
    exit 1
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    puts "eco-change: FAIL, [$inst getName]/$pin has no net"
    exit 1
  }
  return [$iterm getNet]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    puts "eco-change: FAIL, no port $name"
    exit 1
  }
  return [$bterm getNet]
}

# Net behind an input buffer of the patch's own on a port, so that the port
# meets a buffer first
proc input_net { name } {
  if { [info exists ::input_buffers($name)] } {
    return $::input_buffers($name)
  }
  set block [ord::get_db_block]
  set port [port_net $name]
  set label [string map {\[ _ \] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${::prefix}input_$label"]
  set net [odb::dbNet_create $block "${::prefix}input_${label}_out"]
  [$buffer findITerm A] connect $port
  [$buffer findITerm X] connect $net
  lappend ::port_buffers $buffer
  set ::input_buffers($name) $net
  return $net
}

# Centre of an instance in microns
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc mean_centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

proc is_scan_data { iterm } {
  return [expr { [[$iterm getMTerm] getName] eq "SCD" }]
}

# The held error of a lane's pending write, which the judgement reads; the
# judgement stands beside the upper byte
proc error_registers { lane {first 0} } {
  set registers {}
  for {set k $first} {$k < 16} {incr k} {
    lappend registers [register "g_lane\[$lane\].u_lane.u_centroid.pending_error\[$k\]"]
  }
  return $registers
}

# Net on a register output, made where the base left the pin open
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "${::prefix}[string map {\\ {} \[ _ \] {} . _ $ _} [$inst getName]]_$pin"]
  }
  return [$iterm getNet]
}

file delete $::eco_report
eco_extract before
eco_report "signed-off layout before the late change"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_count [dict size $before]

# Lock the clock trees' cells (every driver of a clock net) for the whole
# change: in trial U19 a leaf buffer moved by one site in a repair, which
# sign-off's frozen check fails. They are unlocked before the database is
# written, so that they keep the base's placement status.
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
puts "eco-change: [llength $clock_cells] clock tree cells locked"

remove_fillers
global_route -start_incremental

# Count lanes by their pending-write registers
set lanes 0
while { [dict exists $registers "g_lane\[$lanes\].u_lane.u_centroid.pending_valid"] } {
  incr lanes
}
puts "eco-change: $lanes lanes"

# Give the keep-outs that the base reserved for the change back to placement,
# and put each lane's judgement in the nearest one to its upper error byte,
# else beside that byte
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]]
  set height [ord::dbu_to_microns [expr { [$box yMax] - [$box yMin] }]]
  if { $width * $height <= $::env(ECO_ROOM_AREA) } {
    lappend rooms [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "eco-change: [llength $rooms] keep-outs given back to placement"
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [mean_centre [error_registers $lane 8]] x y
  set ::error_spot($lane) [list $x $y]
  set best_distance [ord::microns_to_dbu $::env(ECO_ROOM_REACH)]
  foreach room $rooms {
    lassign $room rx ry
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    if { $distance <= $best_distance } {
      set ::error_spot($lane) $room
      set best_distance $distance
    }
  }
  lassign $::error_spot($lane) sx sy
  puts [format "eco-change: lane %d judgement at (%.1f %.1f), %.0f um from the upper error byte" $lane \
    [ord::dbu_to_microns [expr { round($sx) }]] [ord::dbu_to_microns [expr { round($sy) }]] \
    [ord::dbu_to_microns [expr { round(abs($sx - $x) + abs($sy - $y)) }]]]
}

# Add the GATE and bound registers: scan flops like every other, reset and
# scan enable from a register of the same block, placed beside the logic they
# feed
set flop_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set new_flops {}
set flop_reference [dict create]
set flop_place [dict create]
set escaped [string match {*\\\[*} [[register "u_regs.control\[0\]"] getName]]
foreach entry $new_registers {
  lassign $entry role lane bit name
  if { $escaped } {
    set name [string map {\[ \\\[ \] \\\]} $name]
  }
  set master $flop_master
  if { [string match bound_* $role] } {
    set master [[ord::get_db] findMaster $::env(ECO_BOUND_FLOP_CELL)]
  }
  set flop [odb::dbInst_create $block $master $name]
  if { $flop eq "NULL" } {
    puts "eco-change: FAIL, $name could not be created"
    exit 1
  }
  lappend new_flops $flop
  if { [string match bound_* $role] } {
    set reference [register "g_lane\[$lane\].u_lane.u_centroid.pending_error\[15\]"]
    set neighbours [error_registers $lane 8]
  } elseif { $role eq "lane" } {
    set reference [register "g_lane\[$lane\].u_lane.u_control.kp\[0\]"]
    set neighbours {}
    for {set k 0} {$k < 4} {incr k} {
      lappend neighbours [register "g_lane\[$lane\].u_lane.u_control.kp\[$k\]"]
    }
  } else {
    set reference [register "u_regs.control\[[expr { 12 * $lane }]\]"]
    set neighbours {}
    for {set k 0} {$k < 12} {incr k} {
      lappend neighbours [register "u_regs.control\[[expr { 12 * $lane + $k }]\]"]
    }
  }
  [$flop findITerm RESET_B] connect [pin_net $reference RESET_B]
  [$flop findITerm SCE] connect [pin_net $reference SCE]
  dict set flop_reference [$flop getName] $reference
  if { [string match bound_* $role] } {
    dict set flop_place [$flop getName] $::error_spot($lane)
  } else {
    dict set flop_place [$flop getName] [mean_centre $neighbours]
  }
  set q_net [odb::dbNet_create $block "${::prefix}${role}_gate_${lane}_${bit}"]
  [$flop findITerm Q] connect $q_net
  dict set ::patch_flop_q $role $lane $bit $q_net
  dict set ::patch_flop $role $lane $bit $flop
}
puts "eco-change: [llength $new_flops] registers added"
foreach role {lane regs bound_not bound_less} {
  if { ![dict exists $::patch_flop $role] } {
    puts "eco-change: FAIL, no new register of role $role"
    exit 1
  }
}

# Map each port of the patch to the net that it reads or drives
proc patch_net { port } {
  if { ![regexp {^(\w+)\[(\d+)\]$} $port -> bus index] } {
    set bus $port
    set index 0
  }
  switch -- $bus {
    pending_error {
      return [output_net [register "g_lane\[[expr { $index / 16 }]\].u_lane.u_centroid.pending_error\[[expr { $index % 16 }]\]"] Q]
    }
    pending_error_n {
      return [output_net [register "g_lane\[[expr { $index / 16 }]\].u_lane.u_centroid.pending_error\[[expr { $index % 16 }]\]"] Q_N]
    }
    bound_not - bound_less {
      return [dict get $::patch_flop_q $bus [expr { $index / 4 }] [expr { $index % 4 }]]
    }
    bound_not_n - bound_less_n {
      return [output_net [dict get $::patch_flop [string range $bus 0 end-2] [expr { $index / 4 }] [expr { $index % 4 }]] Q_N]
    }
    lane_gate {
      return [dict get $::patch_flop_q lane [expr { $index / 4 }] [expr { $index % 4 }]]
    }
    regs_gate {
      return [dict get $::patch_flop_q regs [expr { $index / 4 }] [expr { $index % 4 }]]
    }
    ctrl_request_sync {
      return [pin_net [register "g_lane\[$index\].u_lane.u_control.u_ctrl_request_sync.second_stage"] Q]
    }
    ctrl_request_seen {
      return [pin_net [register "g_lane\[$index\].u_lane.u_control.ctrl_request_seen"] Q]
    }
    control_part {
      return [pin_net [register "u_regs.transfer_parts\[[expr { 9 * $index }]\]"] Q]
    }
    fabric_reset_stage {
      return [pin_net [register "u_fabric_reset_core_sync.second_stage"] Q]
    }
    reset_held {
      return [pin_net [register "u_regs.reset_held"] Q]
    }
    phase_valid {
      return [pin_net [register "u_regs.phase_valid"] Q]
    }
    phase_write {
      return [pin_net [register "u_regs.phase_write"] Q]
    }
    phase_word {
      return [pin_net [register "u_regs.phase_word\[$index\]"] Q]
    }
    ready {
      set driver [[port_net ahb_hreadyout] getFirstOutput]
      set inst [$driver getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        puts "eco-change: FAIL, ahb_hreadyout has no output buffer"
        exit 1
      }
      return [pin_net $inst A]
    }
    scan_mode - ahb_hresetn {
      return [input_net $bus]
    }
    ahb_hwdata {
      return [input_net "ahb_hwdata\[$index\]"]
    }
  }
  return ""
}

# Create the patch cells, a new net for each of their own nets
set patch_insts {}
set patch_nets [dict create]
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    puts "eco-change: FAIL, no cell $master_name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master "${::prefix}[string map {\[ _ \] _ . _} $name]"]
  lappend patch_insts $inst
  foreach {pin port} $pins {
    if { ![dict exists $patch_nets $port] } {
      set net [patch_net $port]
      if { $net eq "" } {
        set net [odb::dbNet_create $block "${::prefix}[string map {\[ _ \] {}} $port]"]
      }
      dict set patch_nets $port $net
    }
    [$inst findITerm $pin] connect [dict get $patch_nets $port]
  }
}
puts "eco-change: [llength $patch_insts] patch cells added"

# Take out the inverter pairs that synthesis put on the judgement's own nets,
# so that it keeps its four levels
set collapsed 0
set gone [dict create]
foreach inst $patch_insts {
  if { [dict exists $gone $inst] || ![string match sg13g2_inv_* [[$inst getMaster] getName]] } {
    continue
  }
  set middle [pin_net $inst A]
  set driver [$middle getFirstOutput]
  if { $driver eq "NULL" || [llength [$middle getITerms]] != 2 } {
    continue
  }
  set first [$driver getInst]
  if { [lsearch -exact $patch_insts $first] < 0 || ![string match sg13g2_inv_* [[$first getMaster] getName]] } {
    continue
  }
  set source [pin_net $first A]
  set source_driver [$source getFirstOutput]
  if { $source_driver eq "NULL" || ![string match *u_judgement* [[$source_driver getInst] getName]] } {
    continue
  }
  set output [pin_net $inst Y]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  dict for {port patch_net} $patch_nets {
    if { $patch_net eq $output || $patch_net eq $middle } {
      dict set patch_nets $port $source
    }
  }
  set patch_insts [lsearch -all -inline -not -exact $patch_insts $inst]
  set patch_insts [lsearch -all -inline -not -exact $patch_insts $first]
  dict set gone $inst 1
  dict set gone $first 1
  odb::dbInst_destroy $inst
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  odb::dbNet_destroy $middle
  incr collapsed
}
puts "eco-change: $collapsed inverter pairs taken out of the judgement"

set patch_names [dict create]
foreach inst $patch_insts {
  dict set patch_names [$inst getName] 1
}

proc patch_output { port } {
  if { ![dict exists $::patch_nets $port] } {
    puts "eco-change: FAIL, the patch drives no $port"
    exit 1
  }
  return [dict get $::patch_nets $port]
}

# Trace the scan chains back from their outputs. A flop's scan input is the
# output of the flop before it, through buffers, inverters and hold cells.
proc scan_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      return $inst
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set ::scan_stop "[$inst getName] $master"
      return ""
    }
    set net [pin_net $inst A]
  }
}

# Qualified registers of a lane
proc qualified_registers { lane } {
  set registers [list [register "g_lane\[$lane\].u_lane.u_centroid.pending_valid"] \
    [register "g_lane\[$lane\].u_lane.u_centroid.pending_step_valid"]]
  for {set k 0} {$k < 32} {incr k} {
    lappend registers [register "g_lane\[$lane\].u_lane.u_centroid.pending_correct\[$k\]"]
  }
  return $registers
}

# Patch cells of the judgement, from a net back to the patch's inputs
proc judgement_cells { net } {
  set cells {}
  set queue [list [[$net getFirstOutput] getInst]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$inst getName]] || ![dict exists $::patch_names [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set source [[$iterm getNet] getFirstOutput]
        if { $source ne "NULL" } {
          lappend queue [$source getInst]
        }
      }
    }
  }
  return $cells
}

# Give the judgement the strongest cell of each function but inverters and
# buffers, since it stands at the head of loop 1
set strongest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [$master getName] -> function drive] && ![regexp {^sg13g2_(inv|buf)$} $function] } {
      if { ![dict exists $strongest $function] || $drive > [lindex [dict get $strongest $function] 0] } {
        dict set strongest $function [list $drive $master]
      }
    }
  }
}
set upsized 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach inst [judgement_cells [patch_output "gate_open\[$lane\]"]] {
    if { [regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName] -> function drive] && [dict exists $strongest $function] } {
      lassign [dict get $strongest $function] best master
      if { $best > $drive && [$inst swapMaster $master] } {
        incr upsized
      }
    }
  }
}
puts "eco-change: $upsized judgement cells given their strongest drive"

set judgement_net [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set judgement_net $lane [patch_output "gate_open\[$lane\]"]
}

# Time each lane's judgement, from the held registers' outputs to its own
# output on its worst path, and its tree, from there to the latest cut gate's
# output, at the slow corner
proc pin_arrival { pin } {
  return [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}
proc eco_budget { title } {
  set channel [open $::eco_report a]
  puts $channel "== judgement and tree, $title"
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    set driver [[dict get $::judgement_net $lane] getFirstOutput]
    set out_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set out_pin [sta::find_pin $out_name]
    set paths [find_timing_paths -through $out_pin -path_delay max -corner slow -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "eco-change: FAIL, no path through $out_name"
      exit 1
    }
    set start_name ""
    set judged ""
    foreach point [get_property [lindex $paths 0] points] {
      set name [get_full_name [get_property $point pin]]
      if { $start_name eq "" && [regexp {/(Q|Q_N)$} $name] } {
        set start_name $name
        set start [get_property $point arrival]
      }
      if { $name eq [get_full_name $out_pin] } {
        set judged [get_property $point arrival]
      }
    }
    if { $start_name eq "" } {
      puts "eco-change: FAIL, the judgement's worst path through $out_name starts at no register output"
      exit 1
    }
    if { $judged eq "" } {
      puts "eco-change: FAIL, $out_name is not on its own worst path"
      exit 1
    }
    set latest ""
    set latest_arrival -1e9
    foreach cell [dict get $::lane_cuts $lane] {
      foreach iterm [$cell getITerms] {
        if { [$iterm isOutputSignal] } {
          set output [[$iterm getMTerm] getName]
        }
      }
      set arrival [pin_arrival [sta::find_pin "[$cell getName]/$output"]]
      if { $arrival > $latest_arrival } {
        set latest $cell
        set latest_arrival $arrival
      }
    }
    lassign [centre [$driver getInst]] jx jy
    lassign [centre $latest] cx cy
    set distance [ord::dbu_to_microns [expr { round(abs($cx - $jx) + abs($cy - $jy)) }]]
    puts $channel [format "lane %d: judgement %.3f ns (%s at %.3f ns to %s at %.3f ns), tree %.3f ns (to %s at %.3f ns, %.0f um away), together %.3f ns" \
      $lane [expr { $judged - $start }] $start_name $start $out_name $judged [expr { $latest_arrival - $judged }] \
      [$latest getName] $latest_arrival $distance [expr { $latest_arrival - $start }]]
  }
  close $channel
  set channel [open $::eco_report r]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [lsearch -exact $lines "== judgement and tree, $title"]
  puts [join [lrange $lines $first [expr { $first + $::lanes }]] "\n"]
}

# Feed the scan successor of each register that the gate qualifies straight
# from its output, so that the moved loads below take no scan path with them
set gated {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register [qualified_registers $lane] {
    lappend gated $register
  }
}
set gated_names [dict create]
foreach inst $gated {
  dict set gated_names [$inst getName] $inst
}
set bypassed 0
set moved_from {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set source [scan_source [$scan_in getNet]]
  if { $source eq "" || ![dict exists $gated_names [$source getName]] } {
    continue
  }
  set q_net [pin_net $source Q]
  if { [$scan_in getNet] ne $q_net } {
    lappend moved_from [[$scan_in getNet] getName]
    $scan_in disconnect
    $scan_in connect $q_net
    incr bypassed
  }
}
# A scan output keeps its port buffer, which then reads the register itself
set scan_keep [dict create]
set chain 0
while { [set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL" } {
  set source [scan_source [$out_port getNet]]
  set driver [[$out_port getNet] getFirstOutput]
  if { $source ne "" && [dict exists $gated_names [$source getName]] && $driver ne "NULL" } {
    set inst [$driver getInst]
    set output [expr { [string match sg13g2_inv* [[$inst getMaster] getName]] ? "Q_N" : "Q" }]
    set input [pin_net $inst A]
    if { $input ne [pin_net $source $output] } {
      lappend moved_from [$input getName]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [pin_net $source $output]
      incr bypassed
    }
    dict set scan_keep [$inst getName] 1
  }
  incr chain
}
puts "eco-change: $bypassed scan inputs and outputs now fed straight from a gated register"

# Cut each qualified register's outputs with the judgement: an AND for the
# loads of Q and a NAND for those of Q_N, each beside its register. Every load
# but the scan path moves to the cut output, and the judgement reaches the cut
# gates through the lane's tree below.
set and_master [[ord::get_db] findMaster sg13g2_and2_2]
set nand_master [[ord::get_db] findMaster sg13g2_nand2_2]
set gate_anchor [dict create]
set lane_cuts [dict create]
set moved_loads 0
proc move_loads { from to } {
  lappend ::moved_from [$from getName]
  foreach iterm [$from getITerms] {
    if { ![$iterm isInputSignal] || [is_scan_data $iterm] } {
      continue
    }
    if { [string match "${::prefix}*" [[$iterm getInst] getName]] || [dict exists $::scan_keep [[$iterm getInst] getName]] } {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr ::moved_loads
  }
}
proc cut_register { register lane master pin } {
  set net [[$register findITerm $pin] getNet]
  if { $net eq "NULL" } {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_scan_data $iterm] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    return
  }
  set name "${::prefix}cut_[incr ::cut_count]"
  set cell [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_out"]
  move_loads $net $output
  [$cell findITerm A] connect [pin_net $register Q]
  [$cell findITerm [expr { [$master getName] eq "sg13g2_and2_2" ? "X" : "Y" }]] connect $output
  lappend ::patch_insts $cell
  dict set ::gate_anchor $name $register
  dict lappend ::lane_cuts $lane $cell
}
set cut_count 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register [qualified_registers $lane] {
    cut_register $register $lane $and_master Q
    cut_register $register $lane $nand_master Q_N
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    foreach form {not less} {
      [[dict get $::patch_flop bound_$form $lane $bit] findITerm D] connect [patch_output "bound_${form}_next\[[expr { 4 * $lane + $bit }]\]"]
    }
    [[dict get $::patch_flop lane $lane $bit] findITerm D] connect [patch_output "lane_gate_next\[[expr { 4 * $lane + $bit }]\]"]
    [[dict get $::patch_flop regs $lane $bit] findITerm D] connect [patch_output "regs_gate_next\[[expr { 4 * $lane + $bit }]\]"]
  }
}
puts "eco-change: $cut_count cutting gates, $moved_loads loads moved to their outputs"

# Build each lane's tree from the judgement to its cut gates: cut gates in
# groups of at most ECO_TREE_FANOUT, split along the longer side of their
# spread, each group driven by a branch buffer at its centre, the branches
# grouped again the same way while more than two roots would be needed, and
# one or two root buffers beside the judgement. The repair is left only the
# sizing.
set tree_positions [dict create]
set tree_buffers [dict create]
proc tree_split { loads } {
  if { [llength $loads] <= $::env(ECO_TREE_FANOUT) } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr { int(ceil([llength $loads] / double($::env(ECO_TREE_FANOUT)))) }]
  set half [expr { int(round([llength $loads] * (($groups + 1) / 2) / double($groups))) }]
  return [concat [tree_split [lrange $sorted 0 [expr { $half - 1 }]]] [tree_split [lrange $sorted $half end]]]
}
proc tree_split_in_two { loads } {
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $loads] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}
proc tree_buffer { lane level index master loads x y } {
  set name "${::prefix}tree_${lane}_${level}_$index"
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  lappend ::patch_insts $buffer
  dict set ::tree_positions $name [list $x $y]
  dict lappend ::tree_buffers $lane $buffer
  return [list [$buffer findITerm A] $x $y]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set loads {}
  foreach cell [dict get $lane_cuts $lane] {
    lassign [centre [dict get $gate_anchor [$cell getName]]] x y
    lappend loads [list [$cell findITerm B] $x $y]
  }
  set level 0
  while { 1 } {
    set groups [tree_split $loads]
    set next {}
    set index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr { $sum_x + [lindex $load 1] }]
        set sum_y [expr { $sum_y + [lindex $load 2] }]
      }
      lappend next [tree_buffer $lane $level [incr index] $::env(ECO_TREE_BRANCH) $group \
        [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
    }
    set loads $next
    incr level
    if { [llength $loads] <= 2 * $::env(ECO_TREE_FANOUT) } {
      break
    }
  }
  lassign $::error_spot($lane) x y
  set roots [expr { [llength $loads] > $::env(ECO_TREE_FANOUT) ? 2 : 1 }]
  set index 0
  foreach group [expr { $roots == 2 ? [tree_split_in_two $loads] : [list $loads] }] {
    lassign [tree_buffer $lane root [incr index] $::env(ECO_TREE_ROOT) $group $x $y] root_input
    $root_input connect [dict get $judgement_net $lane]
  }
  puts "eco-change: lane $lane tree: [llength [dict get $lane_cuts $lane]] cut gates, [llength [dict get $tree_buffers $lane]] buffers in [expr { $level + 1 }] levels"
}

# Read GATE back: the port's driver now feeds the patch, which drives the
# port through a buffer of its own
for {set bit 24} {$bit < 28} {incr bit} {
  set port_net [port_net "ahb_hrdata\[$bit\]"]
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "eco-change: FAIL, ahb_hrdata\[$bit\] has no driver"
    exit 1
  }
  $driver disconnect
  $driver connect [dict get $patch_nets "read_base\[$bit\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${::prefix}output_$bit"]
  [$buffer findITerm A] connect [patch_output "read_data\[$bit\]"]
  [$buffer findITerm X] connect $port_net
  lappend ::port_buffers $buffer
}

# Remove the old buffers, inverters and hold cells left without loads, working
# back from the nets that lost loads
set removed_cells {}
set pending $moved_from
while { [llength $pending] > 0 } {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] > 1 } {
    continue
  }
  set inst [$driver getInst]
  if { ![dict exists $before [$inst getName]] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
    continue
  }
  set input [pin_net $inst A]
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend pending [$input getName]
  lappend moved_from [$input getName]
}
puts "eco-change: [llength $removed_cells] old cells without loads removed: $removed_cells"

# Sweep patch cells whose outputs are left without loads
set swept 0
set sweeping 1
while { $sweeping } {
  set sweeping 0
  set kept {}
  foreach inst $patch_insts {
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          set used 1
        }
      }
    }
    if { $used } {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] } {
        dict for {port patch_net} $patch_nets {
          if { $patch_net eq $net } {
            dict unset patch_nets $port
          }
        }
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    set sweeping 1
  }
  set patch_insts $kept
}
puts "eco-change: $swept patch cells without loads removed, [llength $patch_insts] kept"
set patch_insts [concat $patch_insts $port_buffers]
puts "eco-change: [llength $port_buffers] port buffers added"

set chain_of [dict create]
set chain_length [dict create]
set chain 0
while { [set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL" } {
  set flop [scan_source [$out_port getNet]]
  set length 0
  while { $flop ne "" } {
    dict set chain_of [$flop getName] $chain
    incr length
    set previous $flop
    set flop [scan_source [pin_net $flop SCD]]
    if { $flop eq "" && [info exists ::scan_stop] } {
      append ::scan_stop " before [$previous getName]"
    }
  }
  dict set chain_length $chain $length
  if { [info exists ::scan_stop] } {
    puts "eco-change: chain $chain traced back to $::scan_stop"
    unset ::scan_stop
  }
  incr chain
}
puts "eco-change: $chain scan chains, [dict size $chain_of] flops traced"
foreach flop $new_flops {
  set reference [dict get $flop_reference [$flop getName]]
  if { ![dict exists $chain_of [$reference getName]] } {
    puts "eco-change: FAIL, [$reference getName] is on no scan chain"
    exit 1
  }
}

# Stitch the new flops into the chains of their own clock, each ahead of the
# nearest flop of a chain, nearest pairs first, while every chain keeps room
# for the chains of that clock to end within one flop of each other. The
# register block's chain is the clk_fabric one; every other is on clk_core.
set fabric_chain [dict get $chain_of [[register "u_regs.control\[0\]"] getName]]
set chain_flops [dict create]
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  dict lappend chain_flops $chain [concat [list $inst] [centre $inst]]
}
foreach fabric {1 0} {
  set domain_flops {}
  foreach flop $new_flops {
    set reference [dict get $flop_reference [$flop getName]]
    if { ([dict get $chain_of [$reference getName]] == $fabric_chain) == $fabric } {
      lappend domain_flops $flop
    }
  }
  set domain_chains {}
  set total [llength $domain_flops]
  dict for {chain length} $chain_length {
    if { ($chain == $fabric_chain) == $fabric } {
      lappend domain_chains $chain
      incr total $length
    }
  }
  if { [llength $domain_flops] == 0 } {
    continue
  }

  # Each chain ends at T or T + 1 flops
  set target [expr { $total / [llength $domain_chains] }]
  set low [dict create]
  set high [dict create]
  foreach chain $domain_chains {
    dict set low $chain [expr { max(0, $target - [dict get $chain_length $chain]) }]
    dict set high $chain [expr { $target + 1 - [dict get $chain_length $chain] }]
  }

  # Nearest flop of each chain to each new flop
  set nearest [dict create]
  foreach flop $domain_flops {
    lassign [dict get $flop_place [$flop getName]] x y
    foreach chain $domain_chains {
      set best ""
      set best_distance 1e18
      foreach entry [dict get $chain_flops $chain] {
        lassign $entry inst cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $distance < $best_distance } {
          set best $inst
          set best_distance $distance
        }
      }
      dict set nearest [$flop getName] $chain [list $best $best_distance]
    }
  }

  set left $domain_flops
  while { [llength $left] > 0 } {
    set owed 0
    foreach chain $domain_chains {
      incr owed [expr { max(0, [dict get $low $chain]) }]
    }
    set choice ""
    set choice_distance 1e18
    foreach flop $left {
      foreach chain $domain_chains {
        if { [dict get $high $chain] <= 0 || ([llength $left] <= $owed && [dict get $low $chain] <= 0) } {
          continue
        }
        lassign [dict get $nearest [$flop getName] $chain] inst distance
        if { $distance < $choice_distance } {
          set choice [list $flop $chain $inst]
          set choice_distance $distance
        }
      }
    }
    if { $choice eq "" } {
      puts "eco-change: FAIL, no chain has room for [llength $left] new flops"
      exit 1
    }
    lassign $choice flop chain best
    set scan_in [$best findITerm SCD]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $scan_net
    $scan_in connect [pin_net $flop Q]
    dict set chain_of [$flop getName] $chain
    dict incr chain_length $chain
    dict incr low $chain -1
    dict incr high $chain -1
    set left [lsearch -all -inline -not -exact $left $flop]
    puts [format "eco-change: %s stitched into chain %d ahead of %s, %.0f um away" [$flop getName] $chain [$best getName] \
      [ord::dbu_to_microns [expr { round($choice_distance) }]]]
  }
}
set lengths {}
dict for {chain length} $chain_length {
  lappend lengths $length
}
puts "eco-change: chain lengths $lengths"

# Hang each new flop on the leaf of its reference flop's clock tree nearest
# the logic it feeds that has room under ECO_CLOCK_LEAF_LIMIT sinks and clocks
# registers of the reference's own module at the reference's arrival, within
# ECO_CLOCK_ARRIVAL_TOLERANCE at the slow corner (failing that, any leaf of the
# tree at that arrival, then any leaf of the tree), and place it among that
# leaf's sinks, so that the clock wires stay short
proc leaf_tree { net } {
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} tree
  return $tree
}
proc clock_arrival { inst } {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if { $pin eq "" || $pin eq "NULL" } {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}
set leaves {}
foreach net [$block getNets] {
  if { [string match clknet_leaf_* [$net getName]] } {
    lappend leaves $net
  }
}
proc hang_on_leaf { flop x y } {
  set reference [dict get $::flop_reference [$flop getName]]
  set tree [leaf_tree [pin_net $reference CLK]]
  regsub {\.[^.]*$} [string map {\\ {}} [$reference getName]] {} module
  set reference_arrival [clock_arrival $reference]
  set best ""
  foreach strict {2 1 0} {
    set best_distance 1e18
    foreach net $::leaves {
      if { [leaf_tree $net] ne $tree } {
        continue
      }
      set sinks [expr { [llength [$net getITerms]] - 1 }]
      if { $sinks >= $::env(ECO_CLOCK_LEAF_LIMIT) } {
        continue
      }
      set sink_clock ""
      set same_module 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set sink_clock [$iterm getInst]
        if { [string first "$module." [string map {\\ {}} [$sink_clock getName]]] == 0 } {
          set same_module 1
          break
        }
      }
      if { $sink_clock eq "" || ($strict == 2 && !$same_module) } {
        continue
      }
      set arrival [clock_arrival $sink_clock]
      if { $strict >= 1 && ($arrival eq "" || abs($arrival - $reference_arrival) > $::env(ECO_CLOCK_ARRIVAL_TOLERANCE)) } {
        continue
      }
      set driver [$net getFirstOutput]
      lassign [centre [$driver getInst]] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    puts "eco-change: FAIL, no leaf of $tree has room for [$flop getName]"
    exit 1
  }
  return [list $best $best_distance]
}

# List the free places on the pending-write leaves nearest each lane's upper
# error byte, which the bound flops take
set channel [open $::eco_report a]
puts $channel "== free places on pending-write leaves near pending_error\[15:8\]"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set reference [register "g_lane\[$lane\].u_lane.u_centroid.pending_error\[15\]"]
  set tree [leaf_tree [pin_net $reference CLK]]
  set reference_arrival [clock_arrival $reference]
  lassign [mean_centre [error_registers $lane 8]] x y
  set places {}
  foreach net $leaves {
    if { [leaf_tree $net] ne $tree } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks [$iterm getInst]
      }
    }
    set pending 0
    foreach sink $sinks {
      if { [string match "*u_centroid.pending_*" [string map {\\ {}} [$sink getName]]] } {
        incr pending
      }
    }
    set free [expr { $::env(ECO_CLOCK_LEAF_LIMIT) - [llength $sinks] }]
    if { $pending == 0 || $free <= 0 || abs([clock_arrival [lindex $sinks 0]] - $reference_arrival) > $::env(ECO_CLOCK_ARRIVAL_TOLERANCE) } {
      continue
    }
    lassign [centre [[$net getFirstOutput] getInst]] cx cy
    lappend places [list [$net getName] [llength $sinks] $free [ord::dbu_to_microns [expr { round(abs($cx - $x) + abs($cy - $y)) }]]]
  }
  set places [lsort -real -index 3 $places]
  set total 0
  foreach place [lrange $places 0 11] {
    lassign $place name sinks free distance
    incr total $free
    puts $channel [format "lane %d: %s, %d sinks, %d free, %.0f um from the upper byte" $lane $name $sinks $free $distance]
  }
  puts $channel [format "lane %d: %d free places on the %d nearest leaves for 8 bound flops" $lane $total [llength [lrange $places 0 11]]]
}
close $channel

set touched_leaves {}
foreach flop $new_flops {
  lassign [dict get $flop_place [$flop getName]] x y
  lassign [hang_on_leaf $flop $x $y] best best_distance
  set sinks {}
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [$iterm getInst]
    }
  }
  if { ![string match *pending_bound_* [$flop getName]] } {
    dict set flop_place [$flop getName] [mean_centre $sinks]
  }
  [$flop findITerm CLK] connect $best
  lappend touched_leaves $best
  puts [format "eco-change: %s on %s, now %d sinks, %.0f um from its driver" [$flop getName] [$best getName] \
    [expr { [llength [$best getITerms]] - 1 }] [ord::dbu_to_microns [expr { round($best_distance) }]]]
}

# Supplies of the new cells
source [file join [file dirname [info script]] supplies.tcl]

# Place the new flops, the gating cells at the registers whose outputs they
# take over, and every other patch cell at the mean of the cells it connects
foreach flop $new_flops {
  lassign [dict get $flop_place [$flop getName]] x y
  $flop setLocation [expr { round($x) }] [expr { round($y) }]
  $flop setPlacementStatus PLACED
}
set placed [dict create]
foreach inst [concat $new_flops [$block getInsts]] {
  if { ![dict exists $before [$inst getName]] && [lsearch -exact $new_flops $inst] < 0 } {
    continue
  }
  dict set placed [$inst getName] [centre $inst]
}
set positions [dict create]
set anchored [dict create]
dict for {name register} $gate_anchor {
  dict set anchored $name 1
  dict set positions $name [centre $register]
}
puts "eco-change: [dict size $anchored] cutting gates placed at their registers"

# Place the judgement beside the held error's upper byte, and the tree's
# buffers where the tree put them
set judged 0
set judgement_insts [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach inst [judgement_cells [dict get $judgement_net $lane]] {
    dict set judgement_insts [$inst getName] $lane
    if { [dict exists $anchored [$inst getName]] } {
      continue
    }
    dict set anchored [$inst getName] 1
    dict set positions [$inst getName] $::error_spot($lane)
    incr judged
  }
}
dict for {name position} $tree_positions {
  dict set anchored $name 1
  dict set positions $name $position
}
puts "eco-change: $judged judgement cells placed at the held error, [dict size $tree_positions] tree buffers at their loads"
for {set round 0} {$round < 30} {incr round} {
  foreach inst $patch_insts {
    if { [dict exists $anchored [$inst getName]] } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set others [$net getITerms]
      if { [llength $others] > 40 } {
        continue
      }
      foreach other $others {
        set name [[$other getInst] getName]
        if { $name eq [$inst getName] } {
          continue
        }
        if { [dict exists $placed $name] } {
          lassign [dict get $placed $name] ox oy
        } elseif { [dict exists $positions $name] } {
          lassign [dict get $positions $name] ox oy
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $ox }]
        set sum_y [expr { $sum_y + $oy }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set positions [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $patch_insts {
  if { ![dict exists $positions [$inst getName]] } {
    puts "eco-change: FAIL, [$inst getName] connects to no placed cell"
    exit 1
  }
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the locked old ones
proc legalize_new { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# Hang again a new register that the legalizer took farther than
# ECO_CLOCK_LEAF_REACH um from its leaf's driver, on the nearest leaf to where
# it stands, so that no leaf's wire grows long enough to slow its clock edge
set rehung 0
foreach flop $new_flops {
  set leaf [pin_net $flop CLK]
  lassign [centre $flop] x y
  lassign [centre [[$leaf getFirstOutput] getInst]] cx cy
  if { abs($cx - $x) + abs($cy - $y) <= [ord::microns_to_dbu $::env(ECO_CLOCK_LEAF_REACH)] } {
    continue
  }
  [$flop findITerm CLK] disconnect
  lassign [hang_on_leaf $flop $x $y] best best_distance
  [$flop findITerm CLK] connect $best
  incr rehung
  puts [format "eco-change: %s moved to %s, now %d sinks, %.0f um from its driver" [$flop getName] [$best getName] \
    [expr { [llength [$best getITerms]] - 1 }] [ord::dbu_to_microns [expr { round($best_distance) }]]]
}
puts "eco-change: $rehung registers hung on a nearer leaf"

# Reset the bound flops of each lane through a buffer of their own, fed from
# the nearest register of the lane's pending write, which shares their reset.
# Hung on the reset tree directly, they slowed a weak branch of it by 0.6 ns
# of recovery (trial U8).
set pending_registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^g_lane\[(\d+)\]\.u_lane\.u_centroid\.pending_} [string map {\\ {}} [$inst getName]] -> lane]
       && [$inst findITerm RESET_B] ne "NULL" && [lsearch -exact $new_flops $inst] < 0 } {
    dict lappend pending_registers $lane $inst
  }
}
set reset_master [[ord::get_db] findMaster sg13g2_buf_4]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bound_flops [concat [dict values [dict get $::patch_flop bound_not $lane]] [dict values [dict get $::patch_flop bound_less $lane]]]
  lassign [mean_centre $bound_flops] x y
  set best ""
  set best_distance 1e18
  foreach inst [dict get $pending_registers $lane] {
    lassign [centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $reset_master "${::prefix}reset_$lane"]
  set net [odb::dbNet_create $block "${::prefix}reset_${lane}_out"]
  [$buffer findITerm A] connect [pin_net $best RESET_B]
  [$buffer findITerm X] connect $net
  foreach flop $bound_flops {
    lappend moved_from [[[$flop findITerm RESET_B] getNet] getName]
    [$flop findITerm RESET_B] disconnect
    [$flop findITerm RESET_B] connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  lappend patch_insts $buffer
}
puts "eco-change: the bound flops of each lane reset through a buffer of their own"

# Buffer and size the new nets for slew, capacitance and fanout on the
# placement's wire estimate, before any wire is routed. The base's own nets
# are held untouched meanwhile, because the repair otherwise buffers the
# base's nets as well and slowed a lane's reset tree by 0.6 ns (trial U9).
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set old 1
  foreach iterm [$net getITerms] {
    if { ![dict exists $before [[$iterm getInst] getName]] } {
      set old 0
      break
    }
  }
  if { $old } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco-change: [llength $held_nets] nets of the base held during the design repair"

# Hold the judgement's nets as well, inputs and output, so that no buffer
# comes inside its four levels
set judgement_held 0
dict for {name lane} $judgement_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
      incr judgement_held
    }
  }
}
puts "eco-change: $judgement_held nets of the judgement held during the design repair"
estimate_parasitics -placement

# Hold the nets that the repair may touch to a tight slew, so that it sizes
# and buffers the judgement's fan-out to its cut gates, which a single
# four-input gate drove at 2.2 ns of slew in trial U12. The base's own nets
# are held untouched, and the limit is lifted again after the repair.
set_max_transition $::env(ECO_CHANGE_SLEW) [current_design]
puts "eco-change: the change's nets held to $::env(ECO_CHANGE_SLEW) ns of slew"
repair_design -verbose
set_max_transition 100 [current_design]
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Keep the Liberty fanout limit on the registers that the judgement reads,
# whose nets the repair left alone: where the judgement's inputs take such a
# net over ECO_FANOUT_LIMIT pins, the base's own loads move behind a buffer
# of their own, and the judgement keeps the register's pin. In trial U19
# pending_error[10] of lane 3 drove 10 pins.
set fanout_buffers 0
set judgement_nets [dict create]
dict for {name lane} $judgement_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal] } {
      dict set judgement_nets [$net getName] $net
    }
  }
}
dict for {name net} $judgement_nets {
  set loads 0
  set base_pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [dict exists $before [$inst getName]] } {
      lappend base_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $loads > $::env(ECO_FANOUT_LIMIT) && [llength $base_pins] > 1 } {
    set buffer [insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -load_pins $base_pins \
      -buffer_name ${::prefix}fanout -net_name ${::prefix}fanout]
    # The timing repairs that follow may take buffers out: not this one
    set_dont_touch $buffer
    incr fanout_buffers
    puts "eco-change: $name drove $loads pins; its [llength $base_pins] base loads now hang on a buffer"
  }
}
puts "eco-change: $fanout_buffers buffers keep the judgement's registers within $::env(ECO_FANOUT_LIMIT) loads"
legalize_new

# Time the judgement and its tree on the placement's wire estimate
estimate_parasitics -placement
set budget_only [expr { [info exists ::env(ECO_BUDGET_ONLY)] && $::env(ECO_BUDGET_ONLY) }]
if { $budget_only } {
  orfs_write_db $::env(RESULTS_DIR)/6_0_budget.odb
}
eco_budget "placed, wire estimate"
if { $budget_only } {
  puts "eco-change: budget only, stopping before the route"
  exit 0
}

# Route again every net on a new or changed cell, and the clock leaves that
# took a new sink
proc route_changed { } {
  set block [ord::get_db_block]
  set nets [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr { ![dict exists $::before $name] }]
    if { !$changed } {
      lassign [dict get $::before $name] master location
      if { $master ne [[$inst getMaster] getName] } {
        set changed 1
      } elseif { $location ne [$inst getLocation] } {
        set changed 1
        incr moved
      }
    }
    if { !$changed } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $::moved_from {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set nets $name $net
    }
  }
  puts "eco-change: $moved old cells moved, [dict size $nets] nets to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args

  set iterations 0
  while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_change_antennas.log
  if { ![design_is_routed] } {
    puts "eco-change: FAIL, the design has unrouted nets"
    exit 1
  }
}
route_changed
eco_extract change
eco_report "late change routed, before repair"
eco_budget "routed, before repair"

# Repair setup and hold where the change took them below their margins, by
# the moves that leave the clock trees as they are
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
if { $setup * 1e9 < $::env(ECO_SETUP_MARGIN) || $hold * 1e9 < $::env(ECO_HOLD_MARGIN) } {
  global_route -start_incremental
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
  if { $setup * 1e9 < $::env(ECO_SETUP_MARGIN) } {
    repair_timing -setup -sequence $::env(ECO_MOVES) -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  if { $hold * 1e9 < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  legalize_new
  route_changed
  eco_extract after
  eco_report "late change routed, after repair"
  eco_budget "routed, after repair"
}

# Count what the change added, moved and resized
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match sg13g2_fill* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] } {
    incr moved
  }
}
set channel [open $::eco_report a]
puts $channel [format "instances: %d before, %d added, %d moved, %d resized" $base_count $added $moved $resized]
close $channel
puts [format "eco-change: instances %d before, %d added, %d moved, %d resized" $base_count $added $moved $resized]

# Give the clock trees' cells back their placement status
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Fill and write the database of the change's own flow variant
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
