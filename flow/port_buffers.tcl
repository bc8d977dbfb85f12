# Port buffers through timing repair
#
# Every signal port meets a buffer at the block's edge. Setup repair may
# rebuild an output buffer into the logic before it: in run K17 the repair
# behind the clock tree turned the buffers of ahb_hrdata[12] and [13] into
# nand2 gates that drove the ports. hold_port_buffers marks the buffers on the
# ports' nets dont_touch for the length of a repair, and release_port_buffers
# takes the mark off again (the late change's script rewires such a buffer,
# which a dont_touch instance refuses) and fails the stage if a port that met
# only buffers before the repair meets logic after it. An input under case
# analysis, such as scan_mode, has no port buffer and is not held.

proc port_buffer_master { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Cells on each signal port's net other than antenna diodes, as {port inst};
# the clock ports, which feed the trees, are left out
proc port_net_cells {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"
         || [$bterm getName] in $clock_ports } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
        continue
      }
      lappend cells [list [$bterm getName] $inst]
    }
  }
  return $cells
}

# Ports whose net meets only buffers
proc buffered_ports {} {
  set seen [dict create]
  foreach pair [port_net_cells] {
    lassign $pair port inst
    dict set seen $port [expr { (![dict exists $seen $port] || [dict get $seen $port]) && [port_buffer_master $inst] }]
  }
  set ports {}
  dict for {port buffered} $seen {
    if { $buffered } {
      lappend ports $port
    }
  }
  return $ports
}

proc hold_port_buffers {} {
  set ::held_ports [buffered_ports]
  set names {}
  foreach pair [port_net_cells] {
    lassign $pair port inst
    if { $port in $::held_ports } {
      lappend names [$inst getName]
    }
  }
  set ::held_port_buffers [lsort -unique $names]
  if { [llength $::held_port_buffers] > 0 } {
    set_dont_touch [get_cells $::held_port_buffers]
  }
  puts "port-buffers: [llength $::held_port_buffers] buffers of [llength $::held_ports] ports held through the repair"
}

# Fail if a port that met only buffers before the repair meets logic now
proc release_port_buffers {} {
  if { [llength $::held_port_buffers] > 0 } {
    unset_dont_touch [get_cells $::held_port_buffers]
  }
  set lost {}
  foreach pair [port_net_cells] {
    lassign $pair port inst
    if { $port in $::held_ports && ![port_buffer_master $inst] } {
      lappend lost "$port ([$inst getName] [[$inst getMaster] getName])"
    }
  }
  if { [llength $lost] > 0 } {
    puts "port-buffers: FAIL, [llength $lost] ports lost their buffer in the repair: [lrange $lost 0 9]"
    exit 1
  }
  puts "port-buffers: the [llength $::held_ports] buffered ports keep their buffers"
}
