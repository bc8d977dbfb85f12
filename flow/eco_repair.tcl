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

foreach name {ECO_SETUP_MARGIN ECO_UPDATE_SLACK ECO_PROVISION_SLACK ECO_HOLD_MARGIN ECO_CAP_SLOW ECO_CAP_FAST ECO_MOVES ECO_AREA_PER_PERIOD RCX_RULES TECH_LEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: FAIL, $name is not set"
    exit 1
  }
}

set ::eco_report $::env(REPORTS_DIR)/5_4_eco.rpt
set ::eco_stem 5_4_eco
source [file join [file dirname [info script]] eco_timing.tcl]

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

# Keep the port buffers through every repair of this stage
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers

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

# Hold the registers that the late change qualifies to their provision at
# the same time. This -from bound is the tighter, and also covers their paths
# into the decision.
set provision_bound [expr { $period - $::env(ECO_PROVISION_SLACK) }]
set_max_delay $provision_bound -from $::eco_provision_starts
puts [format "eco: qualified registers' bound %.3f ns" $provision_bound]
repair_timing -setup -sequence $::env(ECO_MOVES) -skip_last_gasp -verbose
unset_path_exceptions -from $::eco_update_starts -to $update_ends
puts [format "eco: loop 1, slow corner: update %.3f ns, qualified registers %.3f ns after their repair" \
  [eco_loop1_slack update] [eco_loop1_slack provision]]

# Keep the qualified registers' bound through the repair of the rest, which
# took 0.36 ns from them in run K2 while it resized their shared paths
repair_timing -setup -sequence $::env(ECO_MOVES) -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_path_exceptions -from $::eco_provision_starts

# Repair once more without the bound and with every move, the finish for
# near misses included, which may also resize a clock buffer of the base
# before its freeze. A CORDIC carry chain of two-drive cells missed by
# 0.034 ns in runs K4 and K5, where sizing and buffers alone found no gain.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold, at the fast corner, only where the resizing broke it
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
if { $hold * 1e9 < $::env(ECO_HOLD_MARGIN) } {
  puts [format "eco: hold keeps %.3f ns, repairing" [expr { $hold * 1e9 }]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
release_port_buffers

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
