# Layout with laypnr and the stock flow scripts

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR := build/layout
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/mudskipper_cpr/base
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(LAYOUT_TOOL)

LAYOUT_FINAL = $(LAYOUT_DIR)/final/mudskipper_cpr

# The timing ECO on the routed database, and the fill, final and GDS stages
# after it, run in a flow variant of their own
LAYOUT_ECO_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/mudskipper_cpr/eco
LAYOUT_ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco

# Mark the copied netlist and constraints as old, so that the stock flow never synthesizes again
LAYOUT_KEEP_NETLIST = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The tree builder of laypnr spends skew on setup paths unless it is bounded.
# Bound it, so that the port registers stay near the mean arrival that the
# port budgets count from. The leaf size repeats CTS_CLUSTER_SIZE. The buffer
# distance of flow/config.mk is left out, because laypnr takes it as 151 um at
# least and then built a tree of 3.5 ns instead of 1.9 ns.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 7 -repair_clock_nets -max_skew 0.15

# Inputs of each stage. The settings count for every stage, as they hold
# variables of all of them.
LAYOUT_SDC := $(LAYOUT_DIR)/flow.sdc
LAYOUT_SETTINGS := flow/config.mk tools/layout.mk
LAYOUT_FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SETTINGS) \
	flow/lanes.tcl flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/anchors.tcl \
	flow/capture.tcl flow/port_flops.tcl flow/sram_ends.tcl flow/supplies.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
LAYOUT_PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.def $(LAYOUT_SETTINGS) constraints/margin.sdc flow/place_start.tcl flow/band_guards.tcl flow/port_buffers.tcl \
	flow/scan_stitch.tcl flow/resize_start.tcl flow/keepouts.tcl \
	flow/place_repair.tcl flow/place_reports.tcl flow/report_clusters.tcl flow/report_room.tcl
LAYOUT_CTS_INPUTS := $(LAYOUT_DIR)/place.def $(LAYOUT_SETTINGS) constraints/margin.sdc flow/lane_gates.tcl flow/cts_repair.tcl flow/sram_clock.tcl flow/stage_reports.tcl \
	scripts/clock_report.tcl
LAYOUT_GRT_INPUTS := $(LAYOUT_DIR)/cts.def $(LAYOUT_SETTINGS) constraints/margin.sdc flow/fastroute.tcl flow/grt_start.tcl flow/grt_reports.tcl \
	flow/stage_reports.tcl scripts/clock_report.tcl
LAYOUT_ROUTE_INPUTS := $(LAYOUT_DIR)/grt.def $(LAYOUT_SETTINGS)
LAYOUT_ECO_INPUTS := $(LAYOUT_DIR)/route.def $(LAYOUT_SETTINGS) flow/eco_repair.tcl
LAYOUT_FINAL_INPUTS := $(LAYOUT_DIR)/eco.def $(LAYOUT_SETTINGS) flow/supplies.tcl flow/final_reports.tcl flow/stage_reports.tcl \
	scripts/clock_report.tcl
LAYOUT_GDS_INPUTS := $(LAYOUT_FINAL).def $(LAYOUT_SETTINGS)

.PHONY: layout-force

# Copy the functional constraints with scan_en left free, so that repair sees
# the shift paths, and cut the enable's own paths, because it is constant in
# both sign-off modes. The sym_ inputs get the shift mode's hold budget of 0 ns,
# so that hold repair covers both modes.
$(LAYOUT_SDC): constraints/func.sdc tools/layout.mk
	@mkdir -p $(LAYOUT_DIR)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 1 \
	  || { echo "layout: $< has no single scan_en case analysis line to leave out"; rm $@.new; exit 1; }
	printf '%s\n' "" "# Layout only: scan_en is free, and its own paths are not timed" \
	  "set_false_path -from [get_ports scan_en]" \
	  "# Layout only: the sym_ inputs hold from 0 ns, as in the shift mode" \
	  'set_input_delay {*}$$core_edge -min 0 [get_ports sym_*]' >> $@.new
	mv $@.new $@

# Rewrite a stage's input list only when the content of an input changes
$(LAYOUT_DIR)/%.inputs: layout-force
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(LAYOUT_DIR)/floorplan.inputs: $(LAYOUT_FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/place.inputs: $(LAYOUT_PLACE_INPUTS)
$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_CTS_INPUTS)
$(LAYOUT_DIR)/grt.inputs: $(LAYOUT_GRT_INPUTS)
$(LAYOUT_DIR)/route.inputs: $(LAYOUT_ROUTE_INPUTS)
$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_ECO_INPUTS)
$(LAYOUT_DIR)/final.inputs: $(LAYOUT_FINAL_INPUTS)
$(LAYOUT_DIR)/gds.inputs: $(LAYOUT_GDS_INPUTS)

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

# Clock trees and timing repair
$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-cts
	$(call layout_def,4_cts)

# Global route with its repairs
$(LAYOUT_DIR)/grt.def: $(LAYOUT_DIR)/grt.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-5_1_grt
	$(call layout_def,5_1_grt)

# Detailed route, antenna repair and fill
$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.inputs
	$(LAYOUT_MAKE) $(LAYOUT_KEEP_NETLIST) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call layout_def,5_route)

# Timing ECO on the routed database, from a copy of it, then fill. The ECO
# script writes its database last, so a missing one means that it failed.
$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.inputs
	rm -rf $(LAYOUT_ECO_RESULTS)
	mkdir -p $(LAYOUT_ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_ECO_RESULTS)/5_2_route_base.odb
	cp $(LAYOUT_RESULTS)/5_1_grt.sdc $(LAYOUT_ECO_RESULTS)/5_1_grt.sdc
	$(LAYOUT_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(LAYOUT_ECO_RESULTS)/5_2_route.odb || { echo "layout: the timing ECO wrote no database"; exit 1; }
	$(LAYOUT_ECO_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(LAYOUT_ECO_MAKE) 5_route.odb.def
	mv $(LAYOUT_ECO_RESULTS)/5_route.odb.def $@

# Final database, extraction and reports, with the routed DEF for sign-off
$(LAYOUT_FINAL).def: $(LAYOUT_DIR)/final.inputs
	$(LAYOUT_ECO_MAKE) do-finish
	mkdir -p $(dir $@)
	cp $(LAYOUT_ECO_RESULTS)/6_final.def $@

# GDS: the routed DEF merged with the cell and SRAM layouts by KLayout
$(LAYOUT_FINAL).gds: $(LAYOUT_DIR)/gds.inputs
	$(LAYOUT_ECO_MAKE) do-gds
	cp $(LAYOUT_ECO_RESULTS)/6_final.gds $@

# The port-buffer guard of the repairs (flow/port_buffers.tcl) on a placed
# layout whose buffer of ahb_hrdata[12] is replaced by a nand2: it must fail
.PHONY: port-buffers-bad
port-buffers-bad: $(LAYOUT_DIR)/place.def
	@mkdir -p build/checks
	@env LEF_FILES="$(addprefix $(LAYOUT_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)" \
	  LIB_FILES="$(LOOP1_LIBS)" DEF_FILE=$< SDC_FILE=$(LAYOUT_SDC) FLOW_DIR=flow \
	  /usr/local/bin/laypnr -no_init -no_splash -exit tests/cases/flow/port_buffers_bad.tcl > build/checks/port_buffers_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^port-buffers: FAIL, 1 ports lost their buffer' build/checks/port_buffers_bad.log; then \
	  echo "port-buffers-bad: PASS, the guard caught the bad input: $$(grep '^port-buffers: FAIL' build/checks/port_buffers_bad.log)"; \
	else tail -n 5 build/checks/port_buffers_bad.log; echo "port-buffers-bad: FAIL, exit code $$status"; exit 1; fi
