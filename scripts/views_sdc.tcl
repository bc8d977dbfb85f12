# Stand-alone constraints of a mode, and the timing they give

foreach name {VIEWS_TECH_LEF VIEWS_LEFS VIEWS_DEF VIEWS_CORNERS SDC_FILE METRICS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views-sdc: FAIL, $name is not set"
    exit 1
  }
}
set corners $::env(VIEWS_CORNERS)
set inputs [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS) $::env(VIEWS_DEF) $::env(SDC_FILE)]
foreach corner $corners {
  foreach name [list VIEWS_LIBS_$corner VIEWS_SPEF_$corner] {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "views-sdc: FAIL, $name is not set"
      exit 1
    }
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if { ![file exists $file] } {
    puts "views-sdc: FAIL, $file is missing"
    exit 1
  }
}
if { [info exists ::env(VIEWS_THREADS)] } {
  set_thread_count $::env(VIEWS_THREADS)
}

# Read the routed layout with its wires at every corner
foreach lef [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS)] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(VIEWS_DEF)
foreach corner $corners {
  puts "views-sdc: reading the $corner wires"
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}
report_parasitic_annotation

# Read the constraints. Only the sign-off copies look for the built tree; a
# stand-alone copy propagates its clocks unconditionally.
set generate [expr { [info exists ::env(SDC_OUTPUT)] && $::env(SDC_OUTPUT) ne "" }]
if { $generate } {
  set ::clock_tree_built 1
}
puts "views-sdc: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
if { !$generate && [info commands at_mean_arrival] ne "" } {
  puts "views-sdc: FAIL, $::env(SDC_FILE) defined at_mean_arrival, so it sourced the sign-off helper"
  exit 1
}

# Expand the helper's words into plain SDC: drop its source line, and put the
# reference register that it chose in place of each variable that held them
if { $generate } {
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel

  set propagation {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}}
  if { [regsub -all $propagation $text {\1} text] != 1 } {
    puts "views-sdc: FAIL, $::env(SDC_FILE) has no single clock propagation block for a built tree"
    exit 1
  }

  set lines {}
  set words {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*source\s+(\S+)\s*$} $line -> file] } {
      if { ![string match /opt/signoff/* $file] } {
        puts "views-sdc: FAIL, $::env(SDC_FILE) sources $file, which a stand-alone copy cannot carry"
        exit 1
      }
      continue
    }
    if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
      set value [set ::$variable]
      if { [llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin" } {
        puts "views-sdc: FAIL, at_mean_arrival $clock gave '$value', with no reference register"
        exit 1
      }
      set pin [lindex $value 3]
      set name [get_full_name $pin]
      set found [eval "get_pins -quiet {$name}"]
      if { [llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name } {
        puts "views-sdc: FAIL, get_pins does not find the reference pin $name by its name"
        exit 1
      }
      dict set words $variable "-clock [lindex $value 1] -reference_pin \[get_pins {$name}\]"
      lappend lines "# Reference register of $clock, nearest its mean arrival: $name"
      puts "views-sdc: $variable is $clock from $name"
      continue
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
  dict for {variable replacement} $words {
    set text [string map [list "{*}\$$variable" $replacement] $text]
    if { [regexp "\\\$\\m$variable\\M" $text] } {
      puts "views-sdc: FAIL, \$$variable is used other than as {*}\$$variable"
      exit 1
    }
  }
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built source} {
    if { [string first $word $text] >= 0 } {
      puts "views-sdc: FAIL, the stand-alone copy still names $word"
      exit 1
    }
  }

  set title [lindex [split $text "\n"] 0]
  set body [join [lrange [split $text "\n"] 1 end] "\n"]
  set channel [open $::env(SDC_OUTPUT) w]
  puts $channel $title
  puts $channel "# Stand-alone copy, written by scripts/views_sdc.tcl from $::env(SDC_FILE)"
  puts $channel "# on [file tail $::env(VIEWS_DEF)] with the corners [join $corners {, }]"
  puts -nonewline $channel $body
  close $channel
  puts "views-sdc: wrote $::env(SDC_OUTPUT)"
}

# Record the clocks, the worst and total slack at each corner, the worst slack
# through each port, the worst endpoints and the constraint checks
set channel [open $::env(METRICS_FILE) w]
foreach clock [all_clocks] {
  puts $channel [format "clock %s period %s propagated %s" [get_name $clock] \
    [get_property $clock period] [get_property $clock is_propagated]]
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $channel [format "corner %s setup %.6f total %.6f hold %.6f total %.6f" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
}
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
  puts $channel [format "port %s setup %s hold %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format end -digits 6 >> $::env(METRICS_FILE)
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format end -digits 6 >> $::env(METRICS_FILE)
}
check_setup -verbose >> $::env(METRICS_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 6 >> $::env(METRICS_FILE)
puts "views-sdc: wrote $::env(METRICS_FILE)"
