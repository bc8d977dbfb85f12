# Late change bench: patched RTL and bench under build/eco/, run in Poppy

ECO_TB := tb/cpr_bench_pkg.sv tb/mudskipper_cpr_tb.sv
ECO_DESIGN := design_eco.json
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
ECO_SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify

# One run's plusargs, such as '+test=gate'; empty runs every entry of the design description
ECO_RUN ?=

.PHONY: eco-sources eco-bench

# Copy the base bench and patch the copy
$(ECO_DIR)/tb.stamp: $(ECO_TB) eco/bench.patch
	@echo "eco-bench: copying tb/ and applying eco/bench.patch"
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/tb
	cp $(ECO_TB) $(ECO_DIR)/tb/
	patch -p1 --batch --forward -d $(ECO_DIR) < eco/bench.patch
	touch $@

eco-sources: $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp

# Write the file list, top, period and runs of the design description for the simulator
$(ECO_BENCH_DIR)/files.f: $(ECO_DESIGN) $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp
	@mkdir -p $(ECO_BENCH_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["-v " + m for m in sys.argv[2:]] + ["tb/models/sg13g2_slgcp_1.v"] + d["files"] + d["bench"]["files"]))' \
	  $(ECO_DESIGN) $(ECO_SRAM_MODELS) > $@
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["bench"]["top"], d["clocks"][0]["period_ns"])' \
	  $(ECO_DESIGN) > $(ECO_BENCH_DIR)/top.txt
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' \
	  $(ECO_DESIGN) > $(ECO_BENCH_DIR)/runs.txt
	@for file in $$(grep -v '^-v ' $@) $(ECO_SRAM_MODELS); do \
	  test -f "$$file" || { echo "eco-bench: FAIL, $$file is missing"; exit 1; }; \
	done

# Run each plusargs entry as sign-off does, with +period_ns last, and ask for exit code 0 and a last
# BENCH line of BENCH PASS
eco-bench: $(ECO_BENCH_DIR)/files.f
	@if [ -n "$(ECO_RUN)" ]; then echo "$(ECO_RUN)"; else cat $(ECO_BENCH_DIR)/runs.txt; fi > $(ECO_BENCH_DIR)/selected.txt
	@read -r top period < $(ECO_BENCH_DIR)/top.txt; \
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(ECO_SIM) --cache $(ECO_BENCH_DIR)/cache --top $$top -f $(ECO_BENCH_DIR)/files.f $$args +period_ns=$$period \
	    > $$log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "eco-bench: PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "eco-bench: FAIL $$name, exit $$status, '$${verdict:-no BENCH line}', log $$log"; \
	    grep -m 5 '^MISMATCH' $$log | sed 's/^/eco-bench:   /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/selected.txt; \
	echo "eco-bench: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Exhaustive check of the gate judgement: the RTL form of the patched tree and the cell form of the
# routed-database patch against the definition, over every bound and every 16-bit error
ECO_JUDGE_DIR := $(ECO_DIR)/judge
ECO_JUDGE_TB := eco/judge_tb.sv
ECO_JUDGE_RTL := $(ECO_DIR)/rtl/cpr_gate_judge.sv
ECO_JUDGE_CELLS := eco/cpr_gate_patch.sv
ECO_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
ECO_JUDGE_SUMMARY = judge: 1048576 cases, 126961 open by the definition, $(1) RTL mismatches, $(2) cell mismatches

.PHONY: eco-judge eco-judge-bad

# Simulate one RTL form and one cell form into a log, and keep the exit code beside it
define eco_judge_run
	@for file in $(ECO_JUDGE_TB) $(2) $(3) $(ECO_CELL_MODELS); do \
	  test -f "$$file" || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_JUDGE_DIR)
	@echo "$(1): $(2) and $(3), log in $(ECO_JUDGE_DIR)/$(4).log"
	@{ $(ECO_SIM) --cache $(ECO_JUDGE_DIR)/cache.$(4) --top judge_tb $(ECO_JUDGE_TB) $(2) $(3) \
	  $(addprefix -v ,$(ECO_CELL_MODELS)) < /dev/null; echo $$? > $(ECO_JUDGE_DIR)/$(4).exit; } 2>&1 \
	  | tee $(ECO_JUDGE_DIR)/$(4).log
endef

eco-judge: $(ECO_DIR)/rtl.stamp
	$(call eco_judge_run,eco-judge,$(ECO_JUDGE_RTL),$(ECO_JUDGE_CELLS),good)
	@test "$$(cat $(ECO_JUDGE_DIR)/good.exit)" = 0 \
	  || { echo "eco-judge: FAIL, the simulator ended with exit code $$(cat $(ECO_JUDGE_DIR)/good.exit)"; exit 1; }
	@grep -qx '$(call ECO_JUDGE_SUMMARY,0,0)' $(ECO_JUDGE_DIR)/good.log \
	  || { echo "eco-judge: FAIL, no summary of 1048576 cases without mismatches"; exit 1; }
	@grep -qx 'judge: PASS' $(ECO_JUDGE_DIR)/good.log || { echo "eco-judge: FAIL, no PASS line"; exit 1; }
	@echo "eco-judge: PASS, both forms agree with the definition over 1048576 cases"

# Ask for a failed run whose only mismatches are those of one form, one at e = -256 * B for every
# bound B from 1 to 15, where the form opens and the definition does not
define eco_judge_expect_edge
	@test "$$(cat $(ECO_JUDGE_DIR)/$(1).exit)" != 0 \
	  || { echo "eco-judge-bad: FAIL, the check passed the bad $(2) form"; exit 1; }
	@grep -qx '$(3)' $(ECO_JUDGE_DIR)/$(1).log \
	  || { echo "eco-judge-bad: FAIL, the $(1) run has no summary '$(3)'"; exit 1; }
	@awk -v form=$(2) '$$1 == "judge:" && $$2 == "MISMATCH" { \
	    count++; \
	    if ($$3 != form || $$7 != -256 * $$5 || $$9 != "1" || $$11 != "0" || seen[$$5]++) wrong++; \
	  } \
	  END { \
	    for (bound = 1; bound < 16; bound++) if (!(bound in seen)) wrong++; \
	    if (count != 15 || wrong) { printf "eco-judge-bad: FAIL, %d mismatches listed, %d not as expected\n", count, wrong; exit 1 } \
	    printf "eco-judge-bad: the %s form fails at e = -256 * B alone, bounds 1 to 15\n", form; \
	  }' $(ECO_JUDGE_DIR)/$(1).log
endef

# Break each form at e = -256 * B: the RTL's negative half takes a carry in of 1 in place of the
# low byte's OR, and the cell form's all-propagate case forgets the low byte
eco-judge-bad: $(ECO_DIR)/rtl.stamp
	@mkdir -p $(ECO_JUDGE_DIR)/bad
	sed "s/5'(|error\[7:0\])/5'd1/" $(ECO_JUDGE_RTL) > $(ECO_JUDGE_DIR)/bad/cpr_gate_judge.sv
	sed "s/u_neg_byte (.A1(low_zero\[0\])/u_neg_byte (.A1(1'b0)/" $(ECO_JUDGE_CELLS) > $(ECO_JUDGE_DIR)/bad/cpr_gate_patch.sv
	@! cmp -s $(ECO_JUDGE_RTL) $(ECO_JUDGE_DIR)/bad/cpr_gate_judge.sv \
	  || { echo "eco-judge-bad: FAIL, the bad RTL form equals the good one"; exit 1; }
	@! cmp -s $(ECO_JUDGE_CELLS) $(ECO_JUDGE_DIR)/bad/cpr_gate_patch.sv \
	  || { echo "eco-judge-bad: FAIL, the bad cell form equals the good one"; exit 1; }
	$(call eco_judge_run,eco-judge-bad,$(ECO_JUDGE_DIR)/bad/cpr_gate_judge.sv,$(ECO_JUDGE_CELLS),bad-rtl)
	$(call eco_judge_expect_edge,bad-rtl,rtl,$(call ECO_JUDGE_SUMMARY,15,0))
	$(call eco_judge_run,eco-judge-bad,$(ECO_JUDGE_RTL),$(ECO_JUDGE_DIR)/bad/cpr_gate_patch.sv,bad-cells)
	$(call eco_judge_expect_edge,bad-cells,cells,$(call ECO_JUDGE_SUMMARY,0,15))
	@echo "eco-judge-bad: PASS, the check fails each bad form with 15 mismatches, all at e = -256 * B"
