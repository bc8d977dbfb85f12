# Reset and scan shift checks in the simulator

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELL_MODELS = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECKS_SRAM_MODELS = $(addprefix $(CHECKS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECKS_SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL

# Fail with the check's name when an input file is missing
checks_require = for file in $(1); do test -f "$$file" || { echo "$(2): FAIL, $$file is missing"; exit 1; }; done

# Run one simulation into its log, then ask for exit code 0 and the bench's PASS line
define checks_simulate
	@mkdir -p $(dir $(3))
	@echo "$(2): simulating, log in $(3)"
	@{ $(CHECKS_SIM) $(1); echo $$? > $(3).exit; } 2>&1 | tee $(3)
	@test "$$(cat $(3).exit)" = 0 || { echo "$(2): FAIL, the simulator ended with exit code $$(cat $(3).exit)"; exit 1; }
	@grep -qx "$(2): PASS" $(3) || { echo "$(2): FAIL, no PASS line in $(3)"; exit 1; }
endef

.PHONY: reset-check reset-check-rtl reset-check-netlist scan-layout-netlist scan-chains scan-shift

# Reset check on the RTL and on the synthesized netlist
RESET_CHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_CHECK_NETLIST ?= build/synth/mudskipper_cpr.v

reset-check: reset-check-rtl reset-check-netlist
	@echo "reset-check: PASS on the RTL and on $(RESET_CHECK_NETLIST)"

reset-check-rtl:
	@test -n "$(RESET_CHECK_RTL)" || { echo "reset-check: FAIL, no RTL files"; exit 1; }
	@$(call checks_require,tb/reset_check_tb.sv tb/models/sg13g2_slgcp_1.v $(CHECKS_SRAM_MODELS) $(RESET_CHECK_RTL),reset-check)
	@echo "reset-check: RTL from $(firstword $(RESET_CHECK_RTL)) and $(words $(wordlist 2,999,$(RESET_CHECK_RTL))) more files"
	$(call checks_simulate,--top reset_check_tb --cache $(CHECKS_DIR)/reset_rtl.cache tb/reset_check_tb.sv \
	  $(RESET_CHECK_RTL) tb/models/sg13g2_slgcp_1.v $(addprefix -v ,$(CHECKS_SRAM_MODELS)),reset-check,$(CHECKS_DIR)/reset_rtl.log)

reset-check-netlist:
	@$(call checks_require,tb/reset_check_tb.sv $(RESET_CHECK_NETLIST) $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS),reset-check)
	@for file in $(RESET_CHECK_RTL); do \
	  if [ "$$file" -nt "$(RESET_CHECK_NETLIST)" ]; then echo "reset-check: note, $(RESET_CHECK_NETLIST) is older than $$file"; fi; \
	done
	@echo "reset-check: netlist $(RESET_CHECK_NETLIST)"
	$(call checks_simulate,--top reset_check_tb -nospecify --cache $(CHECKS_DIR)/reset_netlist.cache tb/reset_check_tb.sv \
	  $(RESET_CHECK_NETLIST) $(addprefix -v ,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS)),reset-check,$(CHECKS_DIR)/reset_netlist.log)

# Scan netlist: the latest stitched layout, written as Verilog
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_LAYOUT_DEF ?= $(firstword $(wildcard build/layout/final/mudskipper_cpr.def build/layout/route.def build/layout/cts.def build/layout/place.def))
SCAN_LAYOUT_NETLIST = $(SCAN_DIR)/mudskipper_cpr.v
SCAN_NETLIST ?= $(SCAN_LAYOUT_NETLIST)
SCAN_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SCAN_LEFS = $(addprefix $(SCAN_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

scan-layout-netlist:
	@test -n "$(SCAN_LAYOUT_DEF)" || { echo "scan-shift: FAIL, no final, routed, tree or placed DEF under build/layout"; exit 1; }
	@$(call checks_require,$(SCAN_LAYOUT_DEF) $(SCAN_LEFS),scan-shift)
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(foreach lef,$(SCAN_LEFS),"read_lef $(lef)") "read_def $(SCAN_LAYOUT_DEF)" \
	  "write_verilog $(SCAN_LAYOUT_NETLIST)" > $(SCAN_DIR)/write_netlist.tcl
	@if [ ! -f $(SCAN_LAYOUT_NETLIST) ] || [ $(SCAN_LAYOUT_DEF) -nt $(SCAN_LAYOUT_NETLIST) ]; then \
	  echo "scan-shift: writing $(SCAN_LAYOUT_NETLIST) from $(SCAN_LAYOUT_DEF)"; \
	  rm -f $(SCAN_LAYOUT_NETLIST); \
	  openroad -no_init -no_splash -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { cat $(SCAN_DIR)/write_netlist.log; echo "scan-shift: FAIL, the netlist was not written"; exit 1; }; \
	else \
	  echo "scan-shift: $(SCAN_LAYOUT_NETLIST) is newer than $(SCAN_LAYOUT_DEF)"; \
	fi

ifeq ($(SCAN_NETLIST),$(SCAN_LAYOUT_NETLIST))
scan-chains: scan-layout-netlist
endif

# Trace the chains and write their lengths for the bench
scan-chains:
	@$(call checks_require,scripts/scan_chains.py $(SCAN_NETLIST),scan-shift)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_DIR)/scan_chains.rpt \
	  --include $(SCAN_DIR)/scan_chains.svh || { echo "scan-shift: FAIL, the chains do not trace"; exit 1; }

# Shift a pattern through every chain
scan-shift: scan-chains
	@$(call checks_require,tb/scan_shift_tb.sv $(SCAN_DIR)/scan_chains.svh $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS),scan-shift)
	$(call checks_simulate,--top scan_shift_tb -nospecify +incdir+$(SCAN_DIR) --cache $(CHECKS_DIR)/scan_shift.cache \
	  tb/scan_shift_tb.sv $(SCAN_NETLIST) $(addprefix -v ,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS)),scan-shift,$(SCAN_DIR)/scan_shift.log)

# Equivalence of the final layout netlist with the RTL, with scan_en held at 0
# and scan_out taken off both sides, guided by the synthesis stages
EQUIV_FINAL_DIR = $(CHECKS_DIR)/equiv-final

.PHONY: equiv-final

equiv-final: scan-layout-netlist
	@$(call checks_require,$(SCAN_LAYOUT_NETLIST) tools/eqcheck/final.yaml,equiv-final)
	@test -d build/synth/eqcheck/stages || { echo "equiv-final: FAIL, build/synth/eqcheck/stages is missing"; exit 1; }
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/inputs
	cp -r build/synth/eqcheck/stages $(EQUIV_FINAL_DIR)/stages
	gatesyn ref --top mudskipper_cpr $(addprefix --lib ,$(SYNTH_LIBERTY)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(EQUIV_FINAL_DIR)/inputs/reference.found \
	  -o $(EQUIV_FINAL_DIR)/inputs/reference.v $(SYNTH_RTL)
	python3 tools/eqcheck/remove_port.py scan_out $(SCAN_LAYOUT_NETLIST) $(EQUIV_FINAL_DIR)/inputs/mudskipper_cpr.v
	envsubst '$$PDK_ROOT' < tools/eqcheck/final.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && /usr/bin/time -f "equiv-final: %e s wall, %M kB" eqcheck --config job.yaml
