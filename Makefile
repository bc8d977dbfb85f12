# Mudskipper-CPR build

.DEFAULT_GOAL := place
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LAYOUT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LEFS := $(addprefix --lef $(LAYOUT_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

include tools/synthesis.mk
include tools/layout.mk
include $(filter-out tools/synthesis.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: floorplan place cts grt route eco final gds check-floorplan picture picture-routed power-sources loop1-report clock-report signoff clean

floorplan: $(LAYOUT_DIR)/floorplan.def

place: $(LAYOUT_DIR)/place.def

cts: $(LAYOUT_DIR)/cts.def

grt: $(LAYOUT_DIR)/grt.def

route: $(LAYOUT_DIR)/route.def

eco: $(LAYOUT_DIR)/eco.def

final: $(LAYOUT_FINAL).def

gds: $(LAYOUT_FINAL).gds

# Check the floorplan and the placement against the plan
check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def
	python3 scripts/check_floorplan.py --stage floorplan $(CHECK_LEFS) $(LAYOUT_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --stage place $(CHECK_LEFS) $(LAYOUT_DIR)/place.def

# Draw the placement
picture: doc/images/placement.png

$(LAYOUT_DIR)/picture.inputs: $(LAYOUT_DIR)/place.def flow/picture.tcl

doc/images/placement.png: $(LAYOUT_DIR)/picture.inputs
	mkdir -p doc/images
	LEF_DIR=$(LAYOUT_LEF) DEF_FILE=$(LAYOUT_DIR)/place.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	@echo "picture: $@, $$(du -k $@ | cut -f1) kB"

# Feed points of the supplies for the IR drop check, where the chip's TopMetal2
# straps cross the block's TopMetal1 straps
power-sources: signoff/power_sources.toml

signoff/power_sources.toml: $(LAYOUT_FINAL).def scripts/power_sources.py
	python3 scripts/power_sources.py $(LAYOUT_FINAL).def --pitch 151.2 --offset 37.8 --output $@

# Draw the routed layout
picture-routed: doc/images/layout.png

$(LAYOUT_DIR)/picture-routed.inputs: $(LAYOUT_FINAL).def flow/picture_routed.tcl

doc/images/layout.png: $(LAYOUT_DIR)/picture-routed.inputs
	mkdir -p doc/images
	LEF_DIR=$(LAYOUT_LEF) DEF_FILE=$(LAYOUT_FINAL).def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_routed.tcl
	@echo "picture-routed: $@, $$(du -k $@ | cut -f1) kB"

# Hold each lane's loop-1 stage to 1 ns of slack on the routed layout, with
# the wires that sign-off extracted at the slow corner
SIGNOFF_DIR ?= build/signoff/mudskipper_cpr
LOOP1_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
LOOP1_LIBS = $(foreach lib,sg13g2_stdcell RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib)_slow_1p08V_125C.lib)

loop1-report:
	mkdir -p build/checks
	LEF_DIR=$(LAYOUT_LEF) DEF_FILE=$(LAYOUT_FINAL).def SPEF_FILE=$(LOOP1_SPEF) LIB_FILES="$(LOOP1_LIBS)" \
	  REPORT_FILE=build/checks/loop1.rpt openroad -no_init -no_splash -exit scripts/loop1_report.tcl

# Clock arrivals of the final layout per clock, at the port registers and at
# the SRAM clock pins, as the final stage wrote them
CLOCK_REPORT = build/layout/reports/ihp-sg13g2/mudskipper_cpr/eco/final_clocks.rpt

clock-report: $(LAYOUT_FINAL).def
	@test -s $(CLOCK_REPORT) || { echo "clock-report: FAIL, $(CLOCK_REPORT) is missing"; exit 1; }
	@for section in "clk_core   registers, slow late" "clk_core   port registers, slow late" "SRAM clock pin" \
	  "clk_fabric registers, slow late" "clk_fabric port registers, slow late"; do \
	  grep -q "^$$section" $(CLOCK_REPORT) || { echo "clock-report: FAIL, no '$$section' in $(CLOCK_REPORT)"; exit 1; }; \
	done
	@cat $(CLOCK_REPORT)
	@echo "clock-report: PASS"

# Rebuild the layout from the RTL, run the whole sign-off and the project's own
# checks, and fail if any of them fails. SIGNOFF_ARGS can add --record.
SIGNOFF_CHECKS = check-floorplan clock-report reset-check scan-shift loop1-report equiv-final

signoff:
	$(MAKE) synth
	$(MAKE) final gds
	$(MAKE) power-sources
	status=0; \
	signoff run signoff/mudskipper_cpr.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || { status=1; echo "signoff: $$check failed"; }; done; \
	exit $$status

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
include ci.mk
