# Late change: synthesis of the logic added on the routed database

lassign $argv lanes out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
puts "eco-patch: cpr_gate_patch with LANES=$lanes into $out"
set_thread_count 4

# Read the slow corner that the layout and sign-off read
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Same cell choice as the design's synthesis; the patch holds no register
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold}
set_design_rules -same_polarity

read_rtl -top cpr_gate_patch -parameter LANES=$lanes eco/cpr_gate_patch.sv

# Build the gate for speed: it lies at the head of loop 1
create_clock -name patch -period 6.25
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 5.45 -clock patch [all_outputs]
set_driving_cell -lib_cell sg13g2_sdfrbp_1 -pin Q [all_inputs]
set_load 0.04 [all_outputs]

# The judgement reads the held error and bound at the start of the cycle and
# cuts the qualified registers ahead of loop 1, in the 0.6 ns that loop 1
# provides for it
set_output_delay 5.65 -clock patch [get_ports gate_open*]
synthesize -goal speed

file mkdir $out
write_netlist -flat $out/cpr_gate_patch.v
report_cell_usage -flat > $out/cpr_gate_patch.cells.rpt
report_checks -path_count 5 > $out/cpr_gate_patch.paths.rpt
puts "eco-patch: [llength [get_cells *]] cells"
