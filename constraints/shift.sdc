# Mudskipper-CPR scan shift mode

# Clocks
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_fabric -period 40 [get_ports clk_fabric]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_fabric}]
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

# Hold scan_en and scan_mode high in this mode, so that the scan flops shift,
# the reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Hold both resets released, because the tester keeps them inactive while the
# chains shift, and scan_mode would else lead rst_core_n around its
# synchronizers straight to every reset pin and to the AHB outputs.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports ahb_hresetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Scan chains 0 to 14 on clk_core, chain 15 on clk_fabric
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {sym_* rst_core_n}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {freq_* dem_*}] [get_ports $core_scan_out]]
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {scan_in[15]}]]
set fabric_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[15]}]]

# Ports on clk_core
set_input_delay {*}$core_edge -max 20 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 20 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on clk_fabric
set_input_delay {*}$fabric_edge -max 20 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 20 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Scan enables on both clocks
set_input_delay {*}$core_edge -max 20 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -max 20 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports {scan_en scan_mode}]

# No chain crosses between the clocks, so the only paths between them are the
# functional handshakes, which shift never captures. Bound each to one shift
# period and cut its hold check, because the two clock trees are not balanced
# against each other.
set_max_delay 40 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 40 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
