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
