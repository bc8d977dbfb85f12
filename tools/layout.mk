# Layout with laypnr and the stock flow scripts

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR := build/layout
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/mudskipper_cpr/base
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(LAYOUT_TOOL)

# Mark the copied netlist and constraints as old, so that the stock flow never synthesizes again
LAYOUT_KEEP_NETLIST = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk tools/layout.mk \
	flow/lanes.tcl flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/capture.tcl \
	flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
LAYOUT_PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.def flow/scan_stitch.tcl flow/keepouts.tcl \
	flow/place_repair.tcl flow/place_reports.tcl flow/report_clusters.tcl
LAYOUT_CTS_INPUTS := $(LAYOUT_DIR)/place.def
LAYOUT_ROUTE_INPUTS := $(LAYOUT_DIR)/cts.def

.PHONY: layout-force

# Rewrite a stage's input list only when the content of an input changes
$(LAYOUT_DIR)/%.inputs: layout-force
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(LAYOUT_DIR)/floorplan.inputs: $(LAYOUT_FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/place.inputs: $(LAYOUT_PLACE_INPUTS)
$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_CTS_INPUTS)
$(LAYOUT_DIR)/route.inputs: $(LAYOUT_ROUTE_INPUTS)

# Write a stage's database as DEF
define layout_def
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) $(1).odb.def
	mv $(LAYOUT_RESULTS)/$(1).odb.def $@
	$(LAYOUT_MAKE) elapsed
endef

# Floorplan from the synthesized netlist. Later stages keep their results
# until their own inputs change.
$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.inputs
	rm -f $(LAYOUT_RESULTS)/1_* $(LAYOUT_RESULTS)/2_*
	$(LAYOUT_MAKE) do-yosys
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) floorplan
	$(call layout_def,2_floorplan)

# Placement through detailed placement
$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-place
	$(call layout_def,3_place)

# Clock tree and routing with the stock settings
$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-cts
	$(call layout_def,4_cts)

$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-route
	$(call layout_def,5_route)
