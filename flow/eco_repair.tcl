# Timing ECO on the routed database
#
# The repairs before routing time wires from estimates. This stage times the
# routed layout with the wires extracted as sign-off extracts them, and repairs
# the paths that keep less than ECO_SETUP_MARGIN of setup slack by the moves of
# ECO_MOVES, which leave the clock trees as they are. Cells that keep their
# size stay where they are; resized and new cells are legalized around them,
# and the nets on every changed or moved cell are routed again. The stage
# reads a copy of the first routed database and writes the routed database of
# its own flow variant, whose fill, final and GDS stages follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

foreach name {ECO_SETUP_MARGIN ECO_UPDATE_SLACK ECO_HOLD_MARGIN ECO_CAP_SLOW ECO_CAP_FAST ECO_MOVES ECO_AREA_PER_PERIOD RCX_RULES TECH_LEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: FAIL, $name is not set"
    exit 1
  }
}

set ::eco_report $::env(REPORTS_DIR)/5_4_eco.rpt
set ::eco_loop1_ends [get_pins -hierarchical {*u_centroid.pending_*/D *u_centroid.stage_*/D}]
set ::eco_update_starts [get_pins -hierarchical {*u_centroid.pending_*/CLK}]
if { [llength $::eco_loop1_ends] == 0 || [llength $::eco_update_starts] == 0 } {
  puts "eco: FAIL, no loop-1 register found"
  exit 1
}

# Extract the routed wires as sign-off does: with the technology's via
# resistances, which the platform's wire estimates lower, and with the
# capacitance of the RC corners, ECO_CAP_SLOW and ECO_CAP_FAST times nominal
set tech [ord::get_db_tech]
set channel [open $::env(TECH_LEF)]
set cut ""
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set cut $name
  } elseif { [regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT" } {
    set cut ""
  } elseif { $cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [$tech findLayer $cut] setResistance $ohms
    puts "eco: $cut via resistance $ohms ohm"
    set cut ""
  }
}
close $channel
define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.spef
  foreach corner {slow fast} scale [list $::env(ECO_CAP_SLOW) $::env(ECO_CAP_FAST)] {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef.spef > $spef.$corner.spef
    if { [catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner.spef} count] || $count != 1 } {
      puts "eco: FAIL, no capacitance unit to scale in $spef.spef"
      exit 1
    }
    read_spef -corner $corner $spef.$corner.spef
  }
}

# Worst slack of loop 1 at the slow corner: the decision, into the stage-C
# registers, and the update, from the pending-write register P into the table
proc eco_loop1_slack { half } {
  if { $half eq "decision" } {
    set paths [find_timing_paths -to $::eco_loop1_ends -path_delay max -corner slow -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $::eco_update_starts -path_delay max -corner slow -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    puts "eco: FAIL, loop 1 has no constrained $half path"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_report { title } {
  set channel [open $::eco_report a]
  puts $channel "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s corner: setup worst slack %.3f ns, total %.3f ns; hold worst slack %.3f ns, total %.3f ns" \
      $corner [expr { [sta::worst_slack_scene $scene max] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
  puts $channel [format "loop 1, slow corner: decision %.3f ns, update %.3f ns" [eco_loop1_slack decision] [eco_loop1_slack update]]
  close $channel
  report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3 >> $::eco_report
  report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3 >> $::eco_report
  report_checks -corner slow -path_delay max -to $::eco_loop1_ends -fields {fanout cap slew} -digits 3 >> $::eco_report
  report_checks -corner slow -path_delay max -from $::eco_update_starts -fields {fanout cap slew} -digits 3 >> $::eco_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $::eco_report
  set channel [open $::eco_report r]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [lsearch -exact $lines "== $title"]
  puts [join [lrange $lines $first [expr { $first + 3 }]] "\n"]
}

file delete $::eco_report
eco_extract before
eco_report "routed layout before the ECO"

# Placement and size of every cell before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# First hold loop 1's update half to ECO_UPDATE_SLACK at the period:
# set_max_delay counts from the same clock edges as the period. The bound ends
# at registers, so that the scan outputs behind P keep their own budget. The
# decision half is reported, not bound: with a bound on it, the repair found no
# move that gained on run R7's database. Then repair setup to a small margin.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
set period [get_property [get_clocks clk_core] period]
set update_bound [expr { $period - $::env(ECO_UPDATE_SLACK) }]
set update_ends [all_registers -data_pins]
set_max_delay $update_bound -from $::eco_update_starts -to $update_ends
puts [format "eco: loop-1 update bound %.3f ns" $update_bound]
repair_timing -setup -sequence $::env(ECO_MOVES) -skip_last_gasp -verbose
unset_path_exceptions -from $::eco_update_starts -to $update_ends
puts [format "eco: loop 1, slow corner: update %.3f ns after its repair" [eco_loop1_slack update]]
repair_timing -setup -sequence $::env(ECO_MOVES) -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold, at the fast corner, only where the resizing broke it
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
if { $hold * 1e9 < $::env(ECO_HOLD_MARGIN) } {
  puts [format "eco: hold keeps %.3f ns, repairing" [expr { $hold * 1e9 }]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Legalize the resized and added cells around the others
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $resized] cells resized or added"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route again every net on a resized, added or moved cell
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr { ![dict exists $before $name] }]
  if { !$changed } {
    lassign [dict get $before $name] master location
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
puts "eco: $moved cells moved, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Antenna repair, as after the first detailed route
set iterations 0
while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  puts "eco: FAIL, the design has unrouted nets"
  exit 1
}

eco_extract after
eco_report "routed layout after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
