# Synthesis, its timing check and its equivalence check

LANES ?= 4
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mudskipper_cpr.v
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBERTY := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SYNTH_SRAMS),$(SYNTH_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: synth sta-synth equiv-synth synth-lanes

# Synthesis
synth: $(SYNTH_NETLIST)

# Rewrite the lane count only when it changes, so that a new count rebuilds
synth-lanes:

$(SYNTH_DIR)/lanes.txt: synth-lanes
	@mkdir -p $(SYNTH_DIR)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(SYNTH_RTL) $(SYNTH_DIR)/lanes.txt
	set -o pipefail; gatesyn tools/synth.tcl $(LANES) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Timing of the netlist without wires, in each mode
define SYNTH_STA_SCRIPT
read_liberty $(word 1,$(SYNTH_LIBERTY))
read_liberty $(word 2,$(SYNTH_LIBERTY))
read_liberty $(word 3,$(SYNTH_LIBERTY))
read_verilog $(SYNTH_NETLIST)
link_design mudskipper_cpr
puts "sta-synth: mode $$::env(SYNTH_MODE)"
read_sdc constraints/$$::env(SYNTH_MODE).sdc
set complete [check_setup -verbose]
puts "sta-synth: worst paths"
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
puts "sta-synth: ports"
report_checks -path_delay max -from [get_ports sym_*] -digits 3
report_checks -path_delay max -to [get_ports freq_*] -digits 3
report_checks -path_delay max -to [get_ports dem_*] -digits 3
report_checks -path_delay max -to [get_ports ahb_*] -digits 3
puts "sta-synth: loop 1, decision into the pending write"
report_checks -path_delay max -to [get_pins -hierarchical *u_centroid.pending_*/D] -digits 3
puts "sta-synth: crossings"
report_checks -path_delay max -from [all_registers -clock clk_fabric] -to [all_registers -clock clk_core] -digits 3
report_checks -path_delay max -from [all_registers -clock clk_core] -to [all_registers -clock clk_fabric] -digits 3
if {$$::env(SYNTH_MODE) eq "func"} {
    report_checks -path_delay max -from [get_ports {rst_core_n ahb_hresetn}] -to [all_registers -clock clk_core] -digits 3
    report_checks -path_delay max -from [get_ports rst_core_n] -to [all_registers -clock clk_fabric] -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
if {!$$complete} {
    puts "sta-synth: check_setup found unconstrained or unclocked parts"
    exit 1
}
endef

sta-synth: $(SYNTH_NETLIST)
	$(file > $(SYNTH_DIR)/sta.tcl,$(SYNTH_STA_SCRIPT))
	set -o pipefail; for mode in func shift; do \
	  SYNTH_MODE=$$mode laypnr -no_init -no_splash -threads 4 -exit $(SYNTH_DIR)/sta.tcl 2>&1 | tee $(SYNTH_DIR)/sta_$$mode.log || exit 1; \
	  if grep -E 'WARNING STA-|ERROR' $(SYNTH_DIR)/sta_$$mode.log; then \
	    echo "sta-synth: $$mode constraints name objects that are missing"; exit 1; \
	  fi; \
	done

# Equivalence of the netlist with the RTL
equiv-synth: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/eqcheck/inputs
	gatesyn ref --top mudskipper_cpr $(addprefix --lib ,$(SYNTH_LIBERTY)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(SYNTH_DIR)/eqcheck/inputs/reference.found \
	  -o $(SYNTH_DIR)/eqcheck/inputs/reference.v $(SYNTH_RTL)
	python3 tools/eqcheck/remove_port.py scan_out $(SYNTH_NETLIST) $(SYNTH_DIR)/eqcheck/inputs/mudskipper_cpr.v
	envsubst '$$PDK_ROOT' < tools/eqcheck/synth.yaml > $(SYNTH_DIR)/eqcheck/job.yaml
	cd $$(realpath $(SYNTH_DIR)/eqcheck) && /usr/bin/time -f "equiv-synth: %e s wall, %M kB" eqcheck --config job.yaml
