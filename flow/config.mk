# Mudskipper-CPR layout settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME     = mudskipper_cpr
export DESIGN_NICKNAME = mudskipper_cpr
export PLATFORM        = ihp-sg13g2
# Results repeat exactly only at one thread count
export NUM_CORES       = 6

# Netlist and constraints. The layout reads a copy of the functional
# constraints with scan_en left free, written by the make include.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/mudskipper_cpr.v
export SDC_FILE            = $(PROJECT_DIR)/build/layout/flow.sdc
export LAYOUT_SDC_FILE     = $(SDC_FILE)

# SRAM views
SRAM_MASTERS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS       = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(master).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# Floorplan outline
export OUTLINE_UTILIZATION = 61
export OUTLINE_ASPECT      = 1.4
export OUTLINE_MARGIN      = 10
# Core of revision 1.1, derived from the synthesis of run K4; it is fixed at
# the RTL freeze of that revision
export OUTLINE_CORE        = 2534.40 1814.40
export SRAM_BAND_GAP       = 5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl

# Scan flops
export SCAN_FLOP_CELL     = sg13g2_sdfrbp_1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Pins, SRAMs, capture flops and grid
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 4 8
export SRAM_END_KEEPOUT     = 45
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/anchors.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# Global placement. Each lane that shares a band has its rows in one SRAM
# column closed, but for the rows next to its SRAMs and at the core edge.
export PLACE_DENSITY          = 0.70
# Seed 2 of global placement left the most in loop 1 on the frozen netlist
# (runs K9 and K14, K15 and K16)
export GLOBAL_PLACEMENT_ARGS  = -random_seed 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BAND_GUARD_SRAM        = 40
export BAND_GUARD_EDGE        = 30
# The west guards (delay SRAM column) can be given back to the lanes with 0
export BAND_GUARD_WEST        = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_start.tcl

# Scan chains and keep-outs
export SCAN_CORE_CHAINS      = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export KEEPOUT_LANE_CELLS    = 100
export KEEPOUT_REGS_CELLS    = 60
export KEEPOUT_ERROR_FLOP_CELL = sg13g2_sdfrbp_2
export PRE_RESIZE_TCL        = $(FLOW_DIR)/resize_start.tcl

# Timing repair and placement reports. The room report counts the free rows
# within ROOM_REACH um of each lane's pending-write registers, where the late
# cells of a restructured loop 1 have to fit.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
export ROOM_REACH            = 50
export SKIP_REPORT_METRICS   = 1

# Lane clock gates fixed halfway from their loads towards the delay SRAM
# before the tree. Left among its loads, a gate stood 700 to 1,400 um from
# the SRAM clock pin, and no tap of its subtree reached the SRAM clock advance.
export LANE_GATE_SHARE = 0.5
export PRE_CTS_TCL     = $(FLOW_DIR)/lane_gates.tcl

# Clock tree: leaves of 7 sinks, so that a late flop fits under the fanout limit of 8
export CTS_CLUSTER_SIZE       = 7
export CTS_BUF_DISTANCE       = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_REPORT_TCL       = $(PROJECT_DIR)/scripts/clock_report.tcl

# SRAM clocks ahead of the register tree at the slow corner
export SRAM_CLOCK_ADVANCE   = 1.0
export SRAM_CLOCK_BUFFERS   = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SRAM_CLOCK_REACH     = 550
export SRAM_CLOCK_HOP_DELAY = 0.16

# Timing repair margins after the tree and at global route. Routed and
# extracted, setup came out up to 0.66 ns below its value at global route, so
# repair aims 0.3 ns beyond it.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.3

# Global route: loop-1 bound through its repairs, then reports
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_reports.tcl

# Fill without decap, and every supply pin joined before the final database
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/supplies.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_reports.tcl

# Timing ECO on the routed database (flow/eco_repair.tcl). Sign-off times the
# slow corner with 1.12 times the nominal extracted capacitance and the fast
# one with 0.88 times, and the ECO does the same. It first holds loop 1's
# update half, the paths from the pending-write register into the table, to
# ECO_UPDATE_SLACK, the bound that gained most in the trials of run R10, and
# holds the paths from the registers that the late change qualifies to
# ECO_PROVISION_SLACK, the 2.2 ns that the layout aims at plus 0.2 ns (run K9), and then repairs setup
# to a small margin beyond sign-off, by resizing, pin swaps
# and buffers, which leave the clock trees as they are. The area that a gain
# may cost is raised from the repair's default, since the core has room. Hold
# is repaired only where the ECO takes it below its margin.
export ECO_UPDATE_SLACK    = 0.6
export ECO_PROVISION_SLACK = 2.4
export ECO_SETUP_MARGIN    = 0.1
export ECO_HOLD_MARGIN     = 0.03
export ECO_CAP_SLOW        = 1.12
export ECO_CAP_FAST        = 0.88
export ECO_MOVES           = size swap buffer unbuffer
export ECO_AREA_PER_PERIOD = 20
