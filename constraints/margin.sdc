# Mudskipper-CPR loop-1 margin

# Hold the stage-C registers of every lane to 4.6 ns, 1.65 ns inside the
# clk_core period, while placement repairs setup, so that loop 1 keeps as much
# as it can of the 1 ns that the late change's update gate spends. Synthesis
# sets loop1_bound to a looser bound of its own before it reads this file,
# because its layout estimate already counts wires, and the clock tree and
# global route stages a tighter one. Sign-off times the functional constraints
# alone.
if {![info exists loop1_bound]} {
    set loop1_bound 4.6
}
set loop1_ends [get_pins -hierarchical {*u_centroid.pending_*/D *u_centroid.stage_*/D}]
set_max_delay $loop1_bound -to $loop1_ends

# Hold every path from the registers that the late change qualifies 1.1 ns
# inside the loop-1 bound, so that repair leaves them the 2.2 ns of slack that
# the gate's judgement, its tree and the cut gates will take. These are short
# paths, which repair left behind weak drivers and buffer chains without a
# bound of their own. A -from bound takes precedence over the -to bound above.
set provision_bound [expr { $loop1_bound - 1.1 }]
set provision_starts [get_pins -hierarchical {*u_centroid.pending_valid*/CLK *u_centroid.pending_correct*/CLK *u_centroid.pending_step_valid*/CLK}]
set_max_delay $provision_bound -from $provision_starts

# Hold the CORDIC's and the phase loop's register inputs to a bound of their
# own in synthesis only, which otherwise builds them just fast enough to match
# loop 1's estimated miss there; two stage-11 CORDIC paths were 0.034 ns short
# at sign-off in run K5 and the phase accumulator 0.073 ns in run K14
if {[info exists cordic_bound]} {
    set_max_delay $cordic_bound -to [get_pins -hierarchical {*u_polar.g_stage*.g_inner.*_held*/D *u_polar.out_radius*/D *u_polar.out_angle*/D *u_phase.phi*/D *u_phase.acc*/D *u_phase.d_angle*/D}]
}
