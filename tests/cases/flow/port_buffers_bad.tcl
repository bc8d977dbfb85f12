# Deliberate bad input for the port-buffer guard of the layout's repairs:
# after the buffers are held, one output port's buffer is replaced by a nand2
# that drives the port, as the repair behind the clock tree did in run K17.
# release_port_buffers must then fail the stage.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/port_buffers.tcl
hold_port_buffers

set block [ord::get_db_block]
set net [[$block findBTerm ahb_hrdata\[12\]] getNet]
set buffer [[$net getFirstOutput] getInst]
unset_dont_touch [get_cells [$buffer getName]]
[$buffer findITerm X] disconnect
set master [[[ord::get_db] findMaster sg13g2_nand2_2] getConstName]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_2] bad_port_gate]
[$gate findITerm Y] connect $net
puts "port-buffers-bad: ahb_hrdata\[12\] now meets [$gate getName] ($master)"
release_port_buffers
puts "port-buffers-bad: the guard passed a port without its buffer"
exit 2
