# Mudskipper-CPR build

.DEFAULT_GOAL := place
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LEFS := $(addprefix --lef $(LAYOUT_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

include tools/synthesis.mk
include tools/layout.mk
include $(filter-out tools/synthesis.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: floorplan place cts route gds check-floorplan picture clean

floorplan: $(LAYOUT_DIR)/floorplan.def

place: $(LAYOUT_DIR)/place.def

cts: $(LAYOUT_DIR)/cts.def

route: $(LAYOUT_DIR)/route.def

gds:
	@echo "gds: not yet, the layout stops at placement"
	@exit 1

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

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
