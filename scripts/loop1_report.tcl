# Loop-1 provision and slack

proc fail {reason} {
  puts "loop1-report: FAIL, $reason"
  exit 1
}

# Remove the last report, so that a failed run leaves none behind
if { [info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne "" } {
  file delete -force $::env(REPORT_FILE)
}

# Check the settings
foreach name {LEF_DIR LIB_FILES REPORT_FILE LOOP1_QUALIFIED LOOP1_PROVISION LOOP1_SLACK} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
if { ![string is list $::env(LOOP1_QUALIFIED)] } {
  fail "LOOP1_QUALIFIED is not a list of patterns ($::env(LOOP1_QUALIFIED))"
}
foreach name {LOOP1_PROVISION LOOP1_SLACK} {
  if { ![string is double -strict $::env($name)] } {
    fail "$name is not a number ($::env($name))"
  }
}
set provision $::env(LOOP1_PROVISION)
set required $::env(LOOP1_SLACK)
set netlist [expr { [info exists ::env(NETLIST_FILE)] && $::env(NETLIST_FILE) ne "" }]
if { $netlist } {
  if { [info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne "" } {
    fail "both NETLIST_FILE and DEF_FILE are set"
  }
  set inputs [list $::env(NETLIST_FILE)]
  set source "the netlist $::env(NETLIST_FILE), ideal clocks and no wires"
} else {
  foreach name {DEF_FILE SPEF_FILE} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      fail "$name is not set"
    }
  }
  set inputs [list $::env(DEF_FILE) $::env(SPEF_FILE)]
  set source "$::env(DEF_FILE) and $::env(SPEF_FILE)"
}

# Check the input files
set sdc [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
set lefs {}
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
  lappend lefs [file join $::env(LEF_DIR) $lef]
}
foreach file [concat $lefs $::env(LIB_FILES) $inputs [list $sdc]] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

# Read the cells and the slow corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Read the design in the functional mode
if { $netlist } {
  read_verilog $::env(NETLIST_FILE)
  link_design mudskipper_cpr
  read_sdc $sdc
} else {
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $sdc

  # Read the wires again, since the constraints ask for clock arrivals and the
  # timer keeps the net models that it built for them
  read_spef $::env(SPEF_FILE)
}

# Sort each lane's registers into the three groups. A pattern is matched
# against the register's name without the DEF's escapes and without the
# suffix that synthesis appends after "$", so pending_valid finds the cell
# pending_valid$_DFF_PP0_.
set lanes [dict create]
set pins [dict create]
set matched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set register [regsub {\$.*} [string map {\\ {}} $name] {}]
  if { ![regexp {g_lane\[([0-9]+)\]} $register -> lane] } {
    continue
  }
  dict set lanes $lane 1
  # Take registers by their clock pin, since the scan flops that the layout
  # swaps in carry no sequential mark of their own
  if { [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set qualified 0
  foreach pattern $::env(LOOP1_QUALIFIED) {
    if { [string match $pattern $register] } {
      dict set matched $pattern $lane 1
      set qualified 1
    }
  }
  set pending [string match *u_centroid.pending_* $register]
  set decision [expr { $pending || [string match *u_centroid.quarter_* $register]
    || [string match *u_centroid.stage_* $register] }]
  if { !$qualified && !$decision } {
    continue
  }
  set data [sta::find_pin "$name/D"]
  set clock [sta::find_pin "$name/CLK"]
  if { $data eq "" || $data eq "NULL" || $clock eq "" || $clock eq "NULL" } {
    fail "the register $register has no D or CLK pin"
  }
  if { $qualified } {
    dict lappend pins "$lane provision" $clock
  }
  if { $decision } {
    dict lappend pins "$lane decision" $data
  }
  if { $pending } {
    dict lappend pins "$lane update" $clock
  }
}

# Fail where a pattern or a group finds no register in some lane
set lanes [lsort -integer [dict keys $lanes]]
if { [llength $lanes] == 0 } {
  fail "no lane in $source"
}
foreach pattern $::env(LOOP1_QUALIFIED) {
  set missing [lmap lane $lanes { if { [dict exists $matched $pattern $lane] } continue; set lane }]
  if { [llength $missing] } {
    fail "the qualified pattern $pattern matches no register in lanes $missing"
  }
}
foreach lane $lanes {
  foreach group {provision decision update} {
    if { ![dict exists $pins "$lane $group"] } {
      fail "lane $lane has no registers in its $group group"
    }
  }
}

# Time the worst path of each lane and group
set rows [list \
  "Loop 1 at the slow corner, functional mode, from $source" \
  "Qualified registers: $::env(LOOP1_QUALIFIED)" \
  [format "%-4s %-9s %5s %9s %9s %-6s %s" lane group pins slack bound result "worst path"]]
set worst {}
set misses [dict create]
foreach lane $lanes {
  foreach group {provision decision update} {
    set group_pins [dict get $pins "$lane $group"]
    set direction [expr { $group eq "decision" ? "-to" : "-from" }]
    if { $group eq "provision" } {
      set bound [format ">=%.3f" $provision]
    } else {
      set bound [format ">%.3f" $required]
    }
    set paths [find_timing_paths $direction $group_pins -path_delay max -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      lappend rows [format "%-4s %-9s %5d %9s %9s %-6s %s" $lane $group [llength $group_pins] - $bound missed \
        "no constrained path"]
      dict lappend misses $group "$lane (no constrained path)"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { $group eq "provision" } {
      set met [expr { $slack >= $provision }]
    } else {
      set met [expr { $slack > $required }]
    }
    lappend rows [format "%-4s %-9s %5d %9.3f %9s %-6s %s -> %s" $lane $group [llength $group_pins] $slack $bound \
      [expr { $met ? "met" : "missed" }] [get_full_name $start] [get_full_name $end]]
    lappend worst [list $lane $group $start $end]
    if { !$met } {
      dict lappend misses $group [format "%s (%.3f ns)" $lane $slack]
    }
  }
}
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]

# Append the worst path of each lane and group, with its clock paths
foreach item $worst {
  lassign $item lane group start end
  set channel [open $::env(REPORT_FILE) a]
  puts $channel "\nWorst $group path of lane $lane"
  close $channel
  report_checks -from $start -to $end -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
}

# Judge each group
if { [dict size $misses] } {
  set reasons {}
  dict for {group missed} $misses {
    if { $group eq "provision" } {
      lappend reasons "provision under $provision ns in lanes [join $missed {, }]"
    } else {
      lappend reasons "$group not above $required ns in lanes [join $missed {, }]"
    }
  }
  fail "loop 1 misses: [join $reasons {; }]"
}
puts "loop1-report: PASS, every lane keeps at least $provision ns from the qualified registers and more than\
  $required ns in the decision and the update"
