# Power grid

source [file join [file dirname [info script]] supplies.tcl]

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, Metal5 straps over the rows, TopMetal1 straps as the block's supply pins.
# The Metal5 straps lie midway between two rails, because a strap above a rail
# of the other net blocks that rail's via stack to TopMetal1. The via stacks of
# a TopMetal1 strap close some vertical tracks on Metal2 and Metal4, so the
# straps are offset to keep their centres 26 um or more from the halo of each
# inner SRAM end, where the nets that cross a band run.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 21.68
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
