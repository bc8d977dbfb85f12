# Mudskipper-CPR build

.DEFAULT_GOAL := place
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LAYOUT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LEFS := $(addprefix --lef $(LAYOUT_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

# Hand-off views of one revision of the block, built from its final DEF,
# netlist and GDS; the ECO revision names its own
VIEWS_REVISION ?= base
VIEWS_DESIGN ?= mudskipper_cpr
VIEWS_DIR = build/views/$(VIEWS_REVISION)
VIEWS_DEF ?= $(LAYOUT_FINAL).def
VIEWS_NETLIST ?= $(LAYOUT_ECO_RESULTS)/6_final.v
VIEWS_GDS ?= $(LAYOUT_FINAL).gds
VIEWS_CONSTRAINTS ?= constraints
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_THREADS ?= 4

include tools/synthesis.mk
include tools/layout.mk
include $(filter-out tools/synthesis.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: drc-extra floorplan place cts grt route eco final gds check-floorplan picture picture-routed power-sources loop1-report loop1-synth clock-report signoff clean \
	views views-sdc-bad views-antenna-bad eco-frozen eco-reset-check eco-scan-shift eco-loop1-report signoff-eco views-eco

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

# Loop 1 of each lane at the slow corner: every path from a qualified pending
# register keeps the provision for the late change, which will cut these
# registers in the applying cycle, and the decision and the update keep
# positive slack. loop1-report times the routed layout with the wires and
# the Liberty of sign-off, loop1-synth the synthesized netlist without wires
# and with the Liberty that synthesis read.
SIGNOFF_DIR ?= build/signoff/mudskipper_cpr
LOOP1_QUALIFIED ?= *u_centroid.pending_valid *u_centroid.pending_correct* *u_centroid.pending_step_valid
LOOP1_PROVISION ?= 2.46
LOOP1_SLACK ?= 0
LOOP1_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
LOOP1_LIBS = $(foreach lib,sg13g2_stdcell RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib)_slow_1p08V_125C.lib)

LOOP1_DEF ?= $(LAYOUT_FINAL).def
LOOP1_REPORT ?= build/checks/loop1.rpt
LOOP1_NETLIST ?= $(SYNTH_NETLIST)
LOOP1_SYNTH_LIBS ?= $(SYNTH_LIBERTY)
LOOP1_SYNTH_REPORT ?= build/checks/loop1_synth.rpt
LOOP1_ENV = LEF_DIR=$(LAYOUT_LEF) LOOP1_QUALIFIED="$(LOOP1_QUALIFIED)" \
	LOOP1_PROVISION=$(LOOP1_PROVISION) LOOP1_SLACK=$(LOOP1_SLACK)

# Run the report with its log, and fail by name where openroad ends without
# a verdict of its own
define loop1_run
	@mkdir -p $(dir $(1))
	@rm -f $(1) $(1:.rpt=.log)
	@echo "loop1-report: report in $(1), log in $(1:.rpt=.log)"
	@set -o pipefail; env $(LOOP1_ENV) $(2) REPORT_FILE=$(1) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/loop1_report.tcl 2>&1 | tee $(1:.rpt=.log); \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^loop1-report: FAIL' $(1:.rpt=.log) || echo "loop1-report: FAIL, openroad ended with exit code $$status"; \
	  exit 1; \
	fi; \
	grep -q '^loop1-report: PASS' $(1:.rpt=.log) || { echo "loop1-report: FAIL, no verdict in $(1:.rpt=.log)"; exit 1; }
endef

loop1-report:
	$(call loop1_run,$(LOOP1_REPORT),LIB_FILES="$(LOOP1_LIBS)" DEF_FILE=$(LOOP1_DEF) SPEF_FILE=$(LOOP1_SPEF))

loop1-synth:
	$(call loop1_run,$(LOOP1_SYNTH_REPORT),LIB_FILES="$(LOOP1_SYNTH_LIBS)" NETLIST_FILE=$(LOOP1_NETLIST))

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
# checks, then make and sign off the late change on that layout, and fail if
# any of them fails. SIGNOFF_ARGS can add --record.
SIGNOFF_CHECKS = check-floorplan clock-report reset-check scan-shift loop1-report equiv-final

signoff:
	$(MAKE) synth
	$(MAKE) final gds
	$(MAKE) power-sources
	status=0; \
	signoff run signoff/mudskipper_cpr.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || { status=1; echo "signoff: $$check failed"; }; done; \
	$(MAKE) signoff-eco || { status=1; echo "signoff: the late change failed"; }; \
	exit $$status

# Hand-off views: GDS, LEF abstract, Liberty models and SPEF at each corner,
# netlist, and stand-alone constraints for each mode. Sign-off's corners scale
# the nominal capacitance as the timing ECO does. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWS_TECH_LEF = $(LAYOUT_LEF)/sg13g2_tech.lef
VIEWS_LEFS = $(addprefix $(LAYOUT_LEF)/,sg13g2_stdcell.lef $(addsuffix .lef,$(VIEWS_SRAMS)))
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
views_libs = $(VIEWS_LIB_DIR)/sg13g2_stdcell_$(1).lib $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_LIB_DIR)/$(sram)_$(subst m40C,m55C,$(1)).lib)
VIEWS_CAP_slow_1p08V_125C := $(shell sed -n 's/^export ECO_CAP_SLOW *= *//p' flow/config.mk)
VIEWS_CAP_typ_1p20V_25C := 1
VIEWS_CAP_fast_1p32V_m40C := $(shell sed -n 's/^export ECO_CAP_FAST *= *//p' flow/config.mk)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_ENV = VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	$(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))" \
	VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(mode).sdc $(VIEWS_DIR)/timing/$(mode).check) \
	$(VIEWS_DIR)/antenna.check

# Keep each mode's timing from its original constraints
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/timing/$(mode).signoff.rpt)

# Run one step of the views into its log, and keep its wall time
define views_run
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/times
	@echo "views: $(1), log in $(VIEWS_DIR)/logs/$(1).log"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(VIEWS_DIR)/times/$(1).txt $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; rm -f $(VIEWS_DIR)/times/$(1).txt; echo "views: FAIL, $(1)"; exit 1; }
	@echo "views: $$(cat $(VIEWS_DIR)/times/$(1).txt)"
endef

# Build the views two steps at a time, and list the time of each
views:
	@for file in $(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: FAIL, $$file is missing"; exit 1; }; done
	@grep -m 1 -qx 'DESIGN $(VIEWS_DESIGN) ;' $(VIEWS_DEF) || { echo "views: FAIL, $(VIEWS_DEF) is not the design $(VIEWS_DESIGN)"; exit 1; }
	@test -n "$(VIEWS_CAP_slow_1p08V_125C)" -a -n "$(VIEWS_CAP_fast_1p32V_m40C)" \
	  || { echo "views: FAIL, flow/config.mk gives no ECO_CAP_SLOW or ECO_CAP_FAST"; exit 1; }
	@echo "views: revision $(VIEWS_REVISION) from $(VIEWS_DEF)"
	$(MAKE) --no-print-directory -j2 $(VIEWS_FILES)
	@cat $(VIEWS_DIR)/times/*.txt | tee $(VIEWS_DIR)/times.txt
	@echo "views: PASS, $(words $(VIEWS_FILES)) views and checks in $(VIEWS_DIR)"

# Views of the late change, from its own final database
views-eco:
	$(MAKE) views VIEWS_REVISION=eco VIEWS_DEF=$(ECO_LAYOUT_FINAL).def VIEWS_NETLIST=$(ECO_CHANGE_RESULTS)/6_final.v \
	  VIEWS_GDS=$(ECO_LAYOUT_FINAL).gds

# Copy the final GDS
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS)
	$(call views_run,gds,cp $< $@)

# Extract the routed wires as sign-off does, at nominal capacitance
$(VIEWS_DIR)/parasitics/nominal.spef: $(VIEWS_DEF) scripts/views_parasitics.tcl
	@mkdir -p $(dir $@)
	$(call views_run,parasitics,env $(VIEWS_ENV) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) SPEF_FILE=$@ \
	  openroad -no_init -no_splash -exit scripts/views_parasitics.tcl)

# Scale the capacitance unit to the corner
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_DIR)/parasitics/nominal.spef
	@test -n "$(VIEWS_CAP_$*)" || { echo "views: FAIL, no capacitance scale for the corner $*"; exit 1; }
	cp $< $@.new
	$(call views_run,spef-$*,sed -i 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $@.new)
	@test "$$(grep -c '^\*C_UNIT $(VIEWS_CAP_$*) PF$$' $@.new)" = 1 \
	  || { echo "views: FAIL, no capacitance unit to scale in $<"; rm $@.new; exit 1; }
	mv $@.new $@

# Expand each mode's constraints into a stand-alone copy, and time both with
# every corner loaded
$(VIEWS_DIR)/%.sdc $(VIEWS_DIR)/timing/%.signoff.rpt: $(VIEWS_CONSTRAINTS)/%.sdc scripts/views_sdc.tcl $(VIEWS_SPEFS) $(VIEWS_DEF)
	@mkdir -p $(VIEWS_DIR)/timing
	$(call views_run,sdc-$*,env $(VIEWS_ENV) SDC_FILE=$< SDC_OUTPUT=$(VIEWS_DIR)/$*.sdc \
	  METRICS_FILE=$(VIEWS_DIR)/timing/$*.signoff.rpt openroad -no_init -no_splash -exit scripts/views_sdc.tcl)

# Time a stand-alone copy in a session of its own; its clocks, slacks, port
# slacks, worst endpoints and constraint checks must equal the original's
views_check = env $(VIEWS_ENV) SDC_FILE=$(1) METRICS_FILE=$(2) openroad -no_init -no_splash -exit scripts/views_sdc.tcl

$(VIEWS_DIR)/timing/%.check: $(VIEWS_DIR)/%.sdc $(VIEWS_DIR)/timing/%.signoff.rpt
	$(call views_run,check-$*,$(call views_check,$<,$(VIEWS_DIR)/timing/$*.standalone.rpt))
	@if diff -u $(VIEWS_DIR)/timing/$*.signoff.rpt $(VIEWS_DIR)/timing/$*.standalone.rpt > $@.diff; then \
	  echo "views: $*.sdc gives the timing of $(VIEWS_CONSTRAINTS)/$*.sdc, $$(wc -l < $(VIEWS_DIR)/timing/$*.signoff.rpt) report lines equal" | tee $@; \
	else \
	  head -n 20 $@.diff; echo "views: FAIL, $*.sdc times differently from $(VIEWS_CONSTRAINTS)/$*.sdc (see $@.diff)"; exit 1; fi

# Time a copy of the functional constraints without their reference
# registers, which must fail the check above
views-sdc-bad: $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/timing/func.signoff.rpt
	@mkdir -p $(VIEWS_DIR)/bad
	sed -f tests/cases/views/no_reference_pin.sed $(VIEWS_DIR)/func.sdc > $(VIEWS_DIR)/bad/func.sdc
	@! cmp -s $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/bad/func.sdc || { echo "views-sdc-bad: FAIL, the bad input equals the good one"; exit 1; }
	$(call views_run,check-bad,$(call views_check,$(VIEWS_DIR)/bad/func.sdc,$(VIEWS_DIR)/bad/func.standalone.rpt))
	@mv $(VIEWS_DIR)/times/check-bad.txt $(VIEWS_DIR)/bad/time.txt
	@if diff -u $(VIEWS_DIR)/timing/func.signoff.rpt $(VIEWS_DIR)/bad/func.standalone.rpt > $(VIEWS_DIR)/bad/func.diff; then \
	  echo "views-sdc-bad: FAIL, the check passed constraints without reference registers"; exit 1; \
	else \
	  echo "views-sdc-bad: PASS, the check caught the bad input, $$(grep -c '^[-+][^-+]' $(VIEWS_DIR)/bad/func.diff) lines differ"; fi

# Take the driving cells out of the functional constraints for the timing
# models, which would else count the clock port's driver into every arc
$(VIEWS_DIR)/model/func.sdc: $(VIEWS_DIR)/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@
	@test $$(grep -c '^set_driving_cell ' $<) -gt 0 -a $$(grep -c 'set_driving_cell' $@) -eq 0 \
	  || { echo "views: FAIL, $< has no driving cell lines to take out, or keeps one"; exit 1; }

# Late change: the frozen parts of the base, which sign-off's frozen check
# does not judge
eco-frozen:
	python3 scripts/check_frozen.py $(LAYOUT_FINAL).def $(ECO_LAYOUT_FINAL).def

# Late change on the routed base: build it, run its whole sign-off and its own
# checks on the changed netlist and layout
ECO_SIGNOFF_DIR ?= build/signoff/mudskipper_cpr_eco
ECO_CHECKS = eco-frozen eco-equiv eco-scan-shift eco-reset-check eco-loop1-report

# The reset check reads the synthesized netlist, as for the base: in a layout
# netlist scan_out shows the last flop of each chain, and some have no reset
eco-reset-check:
	$(MAKE) reset-check CHECKS_DIR=build/checks-eco RESET_CHECK_RTL="$(sort $(wildcard $(ECO_DIR)/rtl/*.sv))" \
	  RESET_CHECK_NETLIST=$(ECO_NETLIST)

eco-scan-shift:
	$(MAKE) scan-shift CHECKS_DIR=build/checks-eco SCAN_LAYOUT_DEF=$(ECO_LAYOUT_FINAL).def

# The late change of revision 1.1 cuts the write-valid bit, the correction
# marks and the angle-step valid bit, and is already made in this layout, so
# those registers keep no provision and need only meet
ECO_LOOP1_QUALIFIED ?= *u_centroid.pending_valid *u_centroid.pending_correct* *u_centroid.pending_step_valid

eco-loop1-report:
	$(MAKE) loop1-report SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) LOOP1_DEF=$(ECO_LAYOUT_FINAL).def LOOP1_REPORT=build/checks-eco/loop1.rpt \
	  LOOP1_QUALIFIED="$(ECO_LOOP1_QUALIFIED)" LOOP1_PROVISION=$(LOOP1_SLACK)

signoff-eco:
	$(MAKE) eco-sources eco-change eco-change-gds
	status=0; \
	signoff run signoff/mudskipper_cpr_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) $$check || { status=1; echo "signoff-eco: $$check failed"; }; done; \
	exit $$status

# Run sign-off's drc check with the kit's extra rules, which a whole run leaves
# out of a design this size, on the built GDS of both revisions. The copy of
# each configuration differs only in that key and in a longer patience, since
# the first part of the extra rules alone takes hours.
DRC_EXTRA_DIR = build/drc-extra

drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	status=0; \
	for name in mudskipper_cpr mudskipper_cpr_eco; do \
	  sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 4$$/patience = 12/' \
	    signoff/$$name.toml > $(DRC_EXTRA_DIR)/$$name.toml; \
	  grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$$name.toml || { echo "drc-extra: FAIL, signoff/$$name.toml has no extra_rules key to set"; exit 1; }; \
	  signoff run $(DRC_EXTRA_DIR)/$$name.toml --only drc --out build/signoff-drc-extra/$$name || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
include ci.mk
