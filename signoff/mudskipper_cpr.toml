# Mudskipper-CPR sign-off, base design
include = ["signoff/mudskipper_cpr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/mudskipper_cpr.v"
def = "build/layout/final/mudskipper_cpr.def"
gds = "build/layout/final/mudskipper_cpr.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains and their enable come in after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# AHB-Lite controls that a single-transfer slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans"]
reason = "the slave treats every transfer as single and unprotected, and SEQ like NONSEQ, so burst, protection, lock and the low bit of HTRANS are not read"

# Request and acknowledge lines of the four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_control.ctrl_acknowledge", "g_lane[*].u_lane.u_control.mbox_acknowledge", "g_lane[*].u_lane.u_control.status_request", "u_regs.g_lane[*].acknowledge", "u_regs.g_lane[*].request", "u_regs.mbox_request"]
reason = "each request and acknowledge is one register that changes once per handshake phase and enters the other domain through a two-flop cpr_sync"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "ahb_hresetn"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_fabric_sync.first_stage", "u_core_reset_sync_assert.first_stage", "u_fabric_reset_core_sync.first_stage"]
reason = "each reset reaches the other logic only through cpr_reset_sync, asserted asynchronously or through two flops and released through two flops"

# Held data, captured on a synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_regs.control", "u_regs.slot_entry", "u_regs.transfer_parts", "u_regs.mbox_write_data", "u_regs.mbox_write", "u_regs.mbox_address"]
reason = "control, slot map and mailbox command are held stable from before the request rises until the acknowledge returns, and the lane captures them only on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_control.mbox_read_data", "g_lane[*].u_lane.u_control.mbox_error", "g_lane[*].u_lane.u_control.status_data"]
reason = "mailbox response and status snapshot are held stable while the lane's acknowledge or request is high, and the register block captures them only on the rising edge of that line after its synchronizer"

# The kit's extra DRC rules are left out, as at a release of a design of over
# 10,000 cells, since their first part alone takes about two hours. make
# drc-extra runs them in a copy of this file that sets the key to true. Density
# is not checked, because the layout has no metal fill.
[decks]
extra_rules = false
