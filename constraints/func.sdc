# Mudskipper-CPR functional mode

# Clocks
create_clock -name clk_core -period 6.25 [get_ports clk_core]
create_clock -name clk_fabric -period 12.5 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.1875 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and scan_mode low in this mode, so that the scan flops take their
# functional data, the reset synchronizers are in use and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# West edge on clk_core
set_input_delay {*}$core_edge -max 4.0625 [get_ports sym_*]
set_input_delay {*}$core_edge -min 0.6 [get_ports sym_*]
set_output_delay {*}$core_edge -max 4.0625 [get_ports freq_*]
set_output_delay {*}$core_edge -min 0 [get_ports freq_*]

# East edge on clk_core
set_output_delay {*}$core_edge -max 2.8 [get_ports dem_*]
set_output_delay {*}$core_edge -min 0 [get_ports dem_*]

# AHB-Lite on clk_fabric
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_edge -max 6.25 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 6.25 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan chains 0 to 14 on clk_core, chain 15 on clk_fabric
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3.125 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3.125 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max 6.25 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 6.25 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# Scan enables on both clocks
set_input_delay {*}$core_edge -max 3.125 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -max 6.25 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports {scan_en scan_mode}]

# rst_core_n is asynchronous and reaches only the reset synchronizers of both
# domains here. It gets a zero delay on clk_core only so that the timer starts
# its paths. Bound them to one clk_core period and leave removal untimed,
# because each synchronizer releases the reset on its own clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks {clk_core clk_fabric}]
set_false_path -hold -from [get_ports rst_core_n]

# Every path between the clocks is a four-phase handshake through a two-flop
# synchronizer, or held data that the synchronized request qualifies. The data is
# held for at least two receiving cycles before the capture enable, so each path
# is bounded to one period of its receiving clock and its hold check is cut.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# ahb_hresetn also enters the clk_core reset synchronizer with synchronized
# assertion. Its bound includes the AHB input budget, so it ends one clk_fabric
# period after the launching edge.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
