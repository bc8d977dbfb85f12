# Clock tree report

# Return {count min mean max} of a list of numbers
proc clock_spread { values } {
  if { [llength $values] == 0 } {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Return the clock pin of an instance
proc clock_pin_of { inst } {
  return [get_pins -of_objects $inst -filter "is_register_clock"]
}

# Return the clock pins of the registers of a clock, clock gates and SRAMs left out
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match *lgcp* $cell] && ![string match RM_IHPSG13_* $cell] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Tell whether a clock reaches a pin
proc clock_reaches { pin clock } {
  foreach reaching [get_property $pin clocks] {
    if { [get_name $reaching] eq $clock } {
      return 1
    }
  }
  return 0
}

# Return the clock pins of the registers of a clock that start or end the paths
# of some ports, resets left out
proc port_register_pins { clock ports } {
  set names [dict create]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if { [string match *reset* [get_name $port]] } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set paths {}
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path endpoint]
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path startpoint]
    }
  }
  foreach pin $paths {
    set inst [get_cells -quiet -of_objects $pin]
    if { [llength $inst] == 0 || [string match RM_IHPSG13_* [get_property $inst ref_name]] } {
      continue
    }
    set clock_pin [clock_pin_of $inst]
    if { [llength $clock_pin] && [clock_reaches $clock_pin $clock] } {
      dict set names [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $names]
}

# Return the late rising arrival at the slow corner and the early one at the fast corner
proc pin_arrivals { pin } {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Write skew and insertion delay of each clock, at its port registers and at the SRAMs
proc report_clock_trees { file } {
  set port_groups [dict create clk_core {sym_* freq_* dem_*} clk_fabric {ahb_*}]
  set channel [open $file w]
  set lines {}
  lappend lines "Clock arrivals in ns: late at the slow corner and early at the fast corner, derates included"
  lappend lines [format "%-10s %-28s %6s %8s %8s %8s %8s %9s" clock group pins min mean max spread "mean gap"]
  foreach clock {clk_core clk_fabric} {
    set late {}
    set early {}
    foreach pin [register_clock_pins $clock] {
      lassign [pin_arrivals $pin] slow fast
      lappend late $slow
      lappend early $fast
    }
    lassign [clock_spread $late] count late_min late_mean late_max
    lassign [clock_spread $early] count early_min early_mean early_max
    lappend lines [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f %9s" $clock "registers, slow late" \
      $count $late_min $late_mean $late_max [expr { $late_max - $late_min }] ""]
    lappend lines [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f %9s" $clock "registers, fast early" \
      $count $early_min $early_mean $early_max [expr { $early_max - $early_min }] ""]

    # Port registers against the clock's mean, as the port budgets count from it
    set port_late {}
    set port_early {}
    foreach pin [port_register_pins $clock [get_ports [dict get $port_groups $clock]]] {
      lassign [pin_arrivals $pin] slow fast
      lappend port_late $slow
      lappend port_early $fast
    }
    lassign [clock_spread $port_late] count minimum mean maximum
    set gap [expr { $count ? max($maximum - $late_mean, $late_mean - $minimum) : 0 }]
    lappend lines [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock "port registers, slow late" \
      $count $minimum $mean $maximum [expr { $maximum - $minimum }] $gap]
    lassign [clock_spread $port_early] count minimum mean maximum
    set gap [expr { $count ? max($maximum - $early_mean, $early_mean - $minimum) : 0 }]
    lappend lines [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock "port registers, fast early" \
      $count $minimum $mean $maximum [expr { $maximum - $minimum }] $gap]

    # SRAM clock pins and their advance on the register mean
    if { $clock eq "clk_core" } {
      lappend lines ""
      lappend lines [format "%-58s %8s %8s %8s %8s" "SRAM clock pin" "slow" "advance" "fast" "advance"]
      foreach pin [get_pins -hierarchical */A_CLK] {
        if { ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
          continue
        }
        lassign [pin_arrivals $pin] slow fast
        lappend lines [format "%-58s %8.3f %8.3f %8.3f %8.3f" [get_full_name $pin] \
          $slow [expr { $late_mean - $slow }] $fast [expr { $early_mean - $fast }]]
      }
      lappend lines ""
    }
  }
  foreach line $lines {
    puts $channel $line
    puts $line
  }
  close $channel
}
