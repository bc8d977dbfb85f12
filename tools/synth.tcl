# Mudskipper-CPR synthesis

lassign $argv lanes out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "synth: mudskipper_cpr with LANES=$lanes into $out"
set_thread_count 4

# Read the slow corner, SRAM views last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# Map every register to sg13g2_dfrbp_1, whose scan twin the layout swaps in.
# A register without reset gets the same cell with RESET_B tied high. Latches,
# delay cells and the clock gate without test enable stay out as well.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep register names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each reset synchronizer whole, so that its test bypass stays a cell of
# its own whose select scan_mode blocks the unsynchronized reset in the
# functional mode. Merged into the logic that reads it, the bypass left no
# single gate that scan_mode = 0 holds, and the timer then traced the fabric
# reset straight into the lanes' control registers (run S16).
set_keep_hierarchy -ports cpr_reset_sync

# Read the RTL and the functional constraints
read_rtl -top mudskipper_cpr -parameter LANES=$lanes rtl/*.sv
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Hold loop 1 to 5.6 ns by the layout estimate. The placement's 4.85 ns would
# put the clock out of reach, which lets every other path slip as far. Hold
# the CORDIC's and the phase loop's registers to 5.4 ns for the same reason
# (runs Z7, Z8 and K16).
set loop1_bound 5.6
set cordic_bound 5.4
read_sdc constraints/margin.sdc

# Keep every clock gate of the RTL, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Build, with the stages that guide the equivalence check
file mkdir $out/eqcheck
synthesize -stages $out/eqcheck/stages
report_results

# Write the netlist and the cell report
write_netlist -flat $out/mudskipper_cpr.v
report_cell_usage -flat > $out/mudskipper_cpr.cells.rpt
report_checks -path_count 10 > $out/mudskipper_cpr.paths.rpt

# Count logic cells and area
set count [dict create cells 0 buffers 0 ties 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set count macro_area [expr {[dict get $count macro_area] + $area}]
        continue
    }
    dict incr count cells
    dict set count cell_area [expr {[dict get $count cell_area] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        dict incr count ties
    }
}
dict set count logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]
dict set count lanes $lanes
set summary [open $out/mudskipper_cpr.size.txt w]
dict for {name value} $count {
    puts $summary "$name $value"
    puts "synth: $name $value"
}
close $summary
