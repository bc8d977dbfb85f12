# Late change trial: the centroid-update gate synthesized beside the base

FLOW_HOME ?= /opt/orfs/flow
ECO_DIR := build/eco
ECO_BASE_DIR := $(ECO_DIR)/base

# Take the lane count of the last project synthesis once, as it can change during a trial
ifndef ECO_LANES
ECO_LANES := $(or $(shell cat build/synth/lanes.txt 2>/dev/null),6)
endif

ECO_RTL := $(sort $(wildcard rtl/*.sv))
ECO_INPUTS := $(ECO_RTL) tools/synth.tcl constraints/func.sdc constraints/margin.sdc $(ECO_DIR)/lanes.txt $(ECO_DIR)/eco_synth.tcl
ECO_BASE_NETLIST := $(ECO_BASE_DIR)/synth/mudskipper_cpr.v
ECO_NETLIST := $(ECO_DIR)/synth/mudskipper_cpr.v
ECO_SUMMARY := $(ECO_DIR)/eco-trial.txt

.PHONY: eco-trial eco-rtl eco-lanes eco-script

# The base script, then the timing of loop 1 and of the table write behind it
define ECO_SYNTH_SCRIPT
source $$::env(ECO_BASE_SCRIPT)

puts "eco-trial: timing loop 1"
set loop_endpoints [get_pins -quiet *.u_centroid.pending_*/D]
puts "eco-trial: [llength $$loop_endpoints] loop-1 endpoints"
if {[llength $$loop_endpoints] == 0} {
    puts "eco-trial: FAIL, no pending_* register of cpr_centroid in the netlist"
    exit 1
}
report_checks -to $$loop_endpoints > $$out/loop1.paths.rpt
report_checks -to $$loop_endpoints -format end -path_count 100000 > $$out/loop1.endpoints.rpt

puts "eco-trial: timing the table write"
set table_endpoints [concat [get_pins -quiet *.u_centroid.entry*_register*/D] [get_pins -quiet *.u_centroid.entry*.u_gate.u_cell/GATE]]
puts "eco-trial: [llength $$table_endpoints] table-write endpoints"
report_checks -to $$table_endpoints > $$out/table.paths.rpt
report_checks -to $$table_endpoints -format end -path_count 100000 > $$out/table.endpoints.rpt
endef
export ECO_SYNTH_SCRIPT

# Synthesize one tree from its own folder, where the base script finds rtl/ and constraints/
define eco_synthesize
	@echo "eco-trial: synthesizing $(1) with LANES=$(ECO_LANES)"
	rm -rf $(1)/synth
	mkdir -p $(1)/constraints $(1)/synth
	cp constraints/func.sdc constraints/margin.sdc $(1)/constraints/
	cd $(1) && set -o pipefail && ECO_BASE_SCRIPT=$(abspath tools/synth.tcl) FLOW_HOME=$(FLOW_HOME) \
	  gatesyn $(abspath $(ECO_DIR)/eco_synth.tcl) $(ECO_LANES) synth 2>&1 | tee synth/synth.log
endef

# Rewrite the lane count and the synthesis script only when they change, so that a change rebuilds
eco-lanes eco-script:

$(ECO_DIR)/lanes.txt: eco-lanes
	@mkdir -p $(ECO_DIR)
	@echo $(ECO_LANES) | cmp -s - $@ || echo $(ECO_LANES) > $@

$(ECO_DIR)/eco_synth.tcl: eco-script
	@mkdir -p $(ECO_DIR)
	@printf '%s\n' "$$ECO_SYNTH_SCRIPT" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the base RTL twice and patch the second copy
$(ECO_DIR)/rtl.stamp: $(ECO_RTL) eco/rtl.patch
	@echo "eco-trial: copying rtl/ and applying eco/rtl.patch"
	rm -rf $(ECO_BASE_DIR)/rtl $(ECO_DIR)/rtl
	mkdir -p $(ECO_BASE_DIR)/rtl $(ECO_DIR)/rtl
	cp $(ECO_RTL) $(ECO_BASE_DIR)/rtl/
	cp $(ECO_RTL) $(ECO_DIR)/rtl/
	patch -p1 --batch --forward -d $(ECO_DIR) < eco/rtl.patch
	touch $@

eco-rtl: $(ECO_DIR)/rtl.stamp

$(ECO_BASE_NETLIST): $(ECO_DIR)/rtl.stamp $(ECO_INPUTS)
	$(call eco_synthesize,$(ECO_BASE_DIR))

$(ECO_NETLIST): $(ECO_DIR)/rtl.stamp $(ECO_INPUTS) $(ECO_BASE_NETLIST)
	$(call eco_synthesize,$(ECO_DIR))

# List the instances of a netlist, one name a line, sorted
eco_instances = awk '$$1 !~ /^(module|input|output|inout|wire|assign|endmodule)$$/ && $$NF == "(" && /^  [A-Za-z]/ { print $$2 }' $(1) | sort > $(2)

# Read the slacks of an endpoint report, and count its endpoints
eco_slacks = sed -n 's/^Endpoint .*, slack \([-0-9.]*\),.*/\1/p' $(1)
eco_worst = $$($(call eco_slacks,$(1)) | sort -g | head -n 1)

# Compare the instances and report the slack of both netlists
eco-trial: $(ECO_BASE_NETLIST) $(ECO_NETLIST)
	@echo "eco-trial: comparing $(ECO_NETLIST) with $(ECO_BASE_NETLIST)"
	@$(call eco_instances,$(ECO_BASE_NETLIST),$(ECO_DIR)/base.instances)
	@$(call eco_instances,$(ECO_NETLIST),$(ECO_DIR)/patched.instances)
	@comm -13 $(ECO_DIR)/base.instances $(ECO_DIR)/patched.instances > $(ECO_DIR)/added.instances
	@comm -23 $(ECO_DIR)/base.instances $(ECO_DIR)/patched.instances > $(ECO_DIR)/removed.instances
	@set -e; \
	base=$$(wc -l < $(ECO_DIR)/base.instances); \
	patched=$$(wc -l < $(ECO_DIR)/patched.instances); \
	added=$$(wc -l < $(ECO_DIR)/added.instances); \
	removed=$$(wc -l < $(ECO_DIR)/removed.instances); \
	added_named=$$(grep -cv '^_[0-9]*_$$' $(ECO_DIR)/added.instances || true); \
	removed_named=$$(grep -cv '^_[0-9]*_$$' $(ECO_DIR)/removed.instances || true); \
	difference=$$((patched - base)); \
	lanes=$$(cat $(ECO_DIR)/lanes.txt); \
	for tree in $(ECO_BASE_DIR) $(ECO_DIR); do \
	  grep -qx "lanes $$lanes" $$tree/synth/mudskipper_cpr.size.txt || { echo "eco-trial: FAIL, $$tree was not synthesized with LANES=$$lanes"; exit 1; }; \
	done; \
	for report in loop1 table; do \
	  for tree in $(ECO_BASE_DIR) $(ECO_DIR); do \
	    file=$$tree/synth/$$report.endpoints.rpt; \
	    test -s $$file || { echo "eco-trial: FAIL, $$file is missing"; exit 1; }; \
	    endpoints=$$(grep -c '^Endpoint ' $$file || true); \
	    slacks=$$($(call eco_slacks,$$file) | wc -l); \
	    if [ "$$endpoints" -eq 0 ] || [ "$$endpoints" -ne "$$slacks" ]; then \
	      echo "eco-trial: FAIL, $$file has $$endpoints endpoints and $$slacks slacks"; exit 1; \
	    fi; \
	    echo "eco-trial: $$file, $$endpoints endpoints"; \
	  done; \
	done; \
	base_loop=$(call eco_worst,$(ECO_BASE_DIR)/synth/loop1.endpoints.rpt); \
	patched_loop=$(call eco_worst,$(ECO_DIR)/synth/loop1.endpoints.rpt); \
	base_table=$(call eco_worst,$(ECO_BASE_DIR)/synth/table.endpoints.rpt); \
	patched_table=$(call eco_worst,$(ECO_DIR)/synth/table.endpoints.rpt); \
	for slack in "$$base_loop" "$$patched_loop" "$$base_table" "$$patched_table"; do \
	  test -n "$$slack" || { echo "eco-trial: FAIL, an endpoint report has no slack"; exit 1; }; \
	done; \
	{ \
	  echo "lanes $$lanes"; \
	  echo "base_instances $$base"; \
	  echo "patched_instances $$patched"; \
	  echo "difference $$difference"; \
	  echo "added_by_name $$added"; \
	  echo "removed_by_name $$removed"; \
	  echo "added_named $$added_named"; \
	  echo "removed_named $$removed_named"; \
	  echo "loop1_slack_base $$base_loop"; \
	  echo "loop1_slack_patched $$patched_loop"; \
	  echo "table_slack_base $$base_table"; \
	  echo "table_slack_patched $$patched_table"; \
	} > $(ECO_SUMMARY); \
	sed 's/^/eco-trial: /' $(ECO_SUMMARY); \
	for count in $$added $$difference; do \
	  if [ $$((100 * count)) -ge $$base ]; then \
	    echo "eco-trial: FAIL, $$added instances new by name and $$difference more in all, not both under 1% of $$base"; exit 1; \
	  fi; \
	done; \
	echo "eco-trial: PASS, $$added instances new by name and $$difference more in all, both under 1% of $$base"

# Late change on the routed database of the base. The patch logic is
# synthesized on its own; the new registers take the names that synthesis of
# the changed RTL gives them, so that the two netlists compare register for
# register.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/cpr_gate_patch.v
ECO_PATCH_CELLS := $(ECO_PATCH_DIR)/cells.tcl
ECO_NEW_REGISTERS := $(ECO_PATCH_DIR)/registers.txt
ECO_LAYOUT_DIR := build/layout/change
ECO_LAYOUT_FINAL := $(ECO_LAYOUT_DIR)/mudskipper_cpr
ECO_CHANGE_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/mudskipper_cpr/change
ECO_CHANGE_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=change

.PHONY: eco-patch eco-change eco-change-gds

eco-patch: $(ECO_PATCH_CELLS) $(ECO_NEW_REGISTERS)

$(ECO_PATCH_NETLIST): eco/cpr_gate_patch.sv tools/eco_patch.tcl $(ECO_DIR)/lanes.txt
	mkdir -p $(ECO_PATCH_DIR)
	set -o pipefail; gatesyn tools/eco_patch.tcl $(ECO_LANES) $(ECO_PATCH_DIR) 2>&1 | tee $(ECO_PATCH_DIR)/synth.log

$(ECO_PATCH_CELLS): $(ECO_PATCH_NETLIST) scripts/patch_netlist.py
	python3 scripts/patch_netlist.py $< --output $@

# Registers of the changed netlist that the base netlist lacks
$(ECO_NEW_REGISTERS): $(ECO_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(ECO_PATCH_DIR)
	grep -o '^ *sg13g2_dfrbp_1 [^ ]*' $(SYNTH_NETLIST) | awk '{ print $$2 }' | sort > $@.base
	grep -o '^ *sg13g2_dfrbp_1 [^ ]*' $(ECO_NETLIST) | awk '{ print $$2 }' | sort > $@.changed
	comm -13 $@.base $@.changed > $@.new
	comm -23 $@.base $@.changed > $@.lost
	@test -s $@.new || { echo "eco-change: FAIL, the changed netlist has no new register"; exit 1; }
	@test ! -s $@.lost || { echo "eco-change: FAIL, the changed netlist lost registers:"; head $@.lost; exit 1; }
	mv $@.new $@
	@echo "eco-change: $$(wc -l < $@) new registers"

# The change on a copy of the base's final database, then its final stage and GDS
include flow/change.mk

ECO_CHANGE_INPUTS := $(LAYOUT_FINAL).def $(ECO_PATCH_CELLS) $(ECO_NEW_REGISTERS) flow/eco_change.tcl flow/eco_timing.tcl \
	flow/supplies.tcl flow/change.mk $(LAYOUT_SETTINGS)

$(ECO_LAYOUT_DIR)/change.inputs: layout-force $(ECO_CHANGE_INPUTS)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@sha256sum $(ECO_CHANGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: change inputs changed"; fi

eco-change: $(ECO_LAYOUT_FINAL).def

$(ECO_LAYOUT_FINAL).def: $(ECO_LAYOUT_DIR)/change.inputs
	rm -rf $(ECO_CHANGE_RESULTS)
	mkdir -p $(ECO_CHANGE_RESULTS)
	cp $(LAYOUT_ECO_RESULTS)/6_final.odb $(ECO_CHANGE_RESULTS)/6_final_base.odb
	cp $(LAYOUT_ECO_RESULTS)/6_final.sdc $(ECO_CHANGE_RESULTS)/6_final_base.sdc
	$(ECO_CHANGE_MAKE) run RUN_SCRIPT=$(abspath flow/eco_change.tcl) RUN_LOG_NAME_STEM=6_0_change \
	  ECO_PATCH_CELLS=$(abspath $(ECO_PATCH_CELLS)) ECO_NEW_REGISTERS=$(abspath $(ECO_NEW_REGISTERS))
	@test -f $(ECO_CHANGE_RESULTS)/6_1_fill.odb || { echo "layout: the late change wrote no database"; exit 1; }
	cp $(ECO_CHANGE_RESULTS)/6_1_fill.sdc $(ECO_CHANGE_RESULTS)/6_final.sdc
	$(ECO_CHANGE_MAKE) do-6_report
	mkdir -p $(ECO_LAYOUT_DIR)
	cp $(ECO_CHANGE_RESULTS)/6_final.def $@

# The judgement and its tree placed on a copy of the routed base and timed on
# the placement's wire estimate, without routing
ECO_BUDGET_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/mudskipper_cpr/budget
ECO_BUDGET_REPORT := $(ECO_DIR)/budget.rpt

.PHONY: eco-budget

eco-budget: $(ECO_CHANGE_INPUTS)
	rm -rf $(ECO_BUDGET_RESULTS) $(LAYOUT_WORK)/reports/ihp-sg13g2/mudskipper_cpr/budget
	mkdir -p $(ECO_BUDGET_RESULTS)
	cp $(LAYOUT_ECO_RESULTS)/6_final.odb $(ECO_BUDGET_RESULTS)/6_final_base.odb
	cp $(LAYOUT_ECO_RESULTS)/6_final.sdc $(ECO_BUDGET_RESULTS)/6_final_base.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=budget run RUN_SCRIPT=$(abspath flow/eco_change.tcl) RUN_LOG_NAME_STEM=6_0_budget ECO_BUDGET_ONLY=1 \
	  ECO_PATCH_CELLS=$(abspath $(ECO_PATCH_CELLS)) ECO_NEW_REGISTERS=$(abspath $(ECO_NEW_REGISTERS))
	cp $(LAYOUT_WORK)/reports/ihp-sg13g2/mudskipper_cpr/budget/6_0_change.rpt $(ECO_BUDGET_REPORT)
	@grep -A 4 '^== judgement and tree' $(ECO_BUDGET_REPORT) | sed 's/^/eco-budget: /'

eco-change-gds: $(ECO_LAYOUT_FINAL).gds

$(ECO_LAYOUT_FINAL).gds: $(ECO_LAYOUT_FINAL).def
	$(ECO_CHANGE_MAKE) do-gds
	cp $(ECO_CHANGE_RESULTS)/6_final.gds $@

# Equivalence of the late change's final netlist with the changed RTL, with
# scan_en held at 0 and scan_out taken off both sides, guided by the stages of
# the changed RTL's synthesis
ECO_FINAL_DEF ?= $(ECO_LAYOUT_FINAL).def
ECO_EQUIV_DIR ?= build/checks/eco-equiv
ECO_EQUIV_RTL ?= $(sort $(wildcard $(ECO_DIR)/rtl/*.sv))
ECO_FINAL_NETLIST = $(ECO_EQUIV_DIR)/layout.v

.PHONY: eco-equiv

eco-equiv: $(ECO_NETLIST) $(ECO_DIR)/rtl.stamp
	@test -f $(ECO_FINAL_DEF) || { echo "eco-equiv: FAIL, $(ECO_FINAL_DEF) is missing"; exit 1; }
	@test -d $(ECO_DIR)/synth/eqcheck/stages || { echo "eco-equiv: FAIL, the changed RTL's synthesis stages are missing"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	printf '%s\n' $(foreach lef,$(SCAN_LEFS),"read_lef $(lef)") "read_def $(ECO_FINAL_DEF)" \
	  "write_verilog $(ECO_FINAL_NETLIST)" > $(ECO_EQUIV_DIR)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(ECO_EQUIV_DIR)/write_netlist.tcl > $(ECO_EQUIV_DIR)/write_netlist.log 2>&1 \
	  || { cat $(ECO_EQUIV_DIR)/write_netlist.log; echo "eco-equiv: FAIL, the netlist was not written"; exit 1; }
	cp -r $(ECO_DIR)/synth/eqcheck/stages $(ECO_EQUIV_DIR)/stages
	gatesyn ref --top mudskipper_cpr $(addprefix --lib ,$(SYNTH_LIBERTY)) -G LANES=$(ECO_LANES) \
	  --remove-port scan_out --findings $(ECO_EQUIV_DIR)/inputs/reference.found \
	  -o $(ECO_EQUIV_DIR)/inputs/reference.v $(ECO_EQUIV_RTL)
	python3 tools/eqcheck/remove_port.py scan_out $(ECO_FINAL_NETLIST) $(ECO_EQUIV_DIR)/inputs/mudskipper_cpr.v
	envsubst '$$PDK_ROOT' < tools/eqcheck/final.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && /usr/bin/time -f "eco-equiv: %e s wall, %M kB" eqcheck --config job.yaml
