# Mudskipper-CPR loop-1 margin

# Hold the stage-C registers of every lane to 4.85 ns, 1.4 ns inside the
# clk_core period, while placement repairs setup. Loop 1 then keeps 1 ns at the
# slow corner, part of which the late change's update gate spends. Synthesis
# sets loop1_bound to a looser bound of its own before it reads this file,
# because its layout estimate already counts wires. Sign-off times the
# functional constraints alone.
if {![info exists loop1_bound]} {
    set loop1_bound 4.85
}
set loop1_ends [get_pins -hierarchical {*u_centroid.pending_*/D *u_centroid.stage_*/D}]
set_max_delay $loop1_bound -to $loop1_ends
