# Mudskipper-CPR layout settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME     = mudskipper_cpr
export DESIGN_NICKNAME = mudskipper_cpr
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/mudskipper_cpr.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc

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
export SRAM_BAND_GAP       = 5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl

# Scan flops
export SCAN_FLOP_CELL     = sg13g2_sdfrbp_1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Pins, SRAMs, capture flops and grid
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 4 4
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/capture.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# Global placement
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains and keep-outs
export SCAN_CORE_CHAINS      = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export KEEPOUT_LANE_CELLS    = 100
export KEEPOUT_REGS_CELLS    = 60
export PRE_RESIZE_TCL        = $(FLOW_DIR)/keepouts.tcl

# Timing repair and placement reports
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
