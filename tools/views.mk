# Hand-off views written by laypnr: LEF abstract, netlist and timing models

VIEWS_TOOL := /usr/local/bin/laypnr
VIEWS_TOOL_RUN = $(VIEWS_TOOL) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Abstract, and the netlist of the DEF to hold the final netlist against
$(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/abstract/netlist.v &: $(VIEWS_DEF) scripts/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR)/abstract
	$(call views_run,abstract,env $(VIEWS_ENV) ABSTRACT_FILE=$(VIEWS_DIR)/$(VIEWS_DESIGN).lef \
	  NETLIST_FILE=$(VIEWS_DIR)/abstract/netlist.v $(VIEWS_TOOL_RUN) scripts/views_abstract.tcl)

# Antenna values of the abstract against the routed layout, and the same check
# on a copy of the abstract without them, which must fail
$(VIEWS_DIR)/antenna.check: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DEF) scripts/views_antenna.tcl
	$(call views_run,antenna,env $(VIEWS_ENV) ABSTRACT_FILE=$< ANTENNA_TABLE=$(VIEWS_DIR)/antenna.txt \
	  $(VIEWS_TOOL_RUN) scripts/views_antenna.tcl)
	grep '^views-antenna: PASS' $(VIEWS_DIR)/logs/antenna.log | tee $@

views-antenna-bad: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef
	@mkdir -p $(VIEWS_DIR)/bad
	sed -f tests/cases/views/no_antenna.sed $< > $(VIEWS_DIR)/bad/$(VIEWS_DESIGN).lef
	@! cmp -s $< $(VIEWS_DIR)/bad/$(VIEWS_DESIGN).lef || { echo "views-antenna-bad: FAIL, the bad input equals the good one"; exit 1; }
	@if env $(VIEWS_ENV) ABSTRACT_FILE=$(VIEWS_DIR)/bad/$(VIEWS_DESIGN).lef ANTENNA_TABLE=$(VIEWS_DIR)/bad/antenna.txt \
	  $(VIEWS_TOOL_RUN) scripts/views_antenna.tcl > $(VIEWS_DIR)/bad/antenna.log 2>&1; then \
	  echo "views-antenna-bad: FAIL, the check passed an abstract without antenna values"; exit 1; \
	elif grep -q '^views-antenna: FAIL, .* faults in the abstract' $(VIEWS_DIR)/bad/antenna.log; then \
	  echo "views-antenna-bad: PASS, the check caught the bad input: $$(grep '^views-antenna: FAIL' $(VIEWS_DIR)/bad/antenna.log)"; \
	else tail -n 5 $(VIEWS_DIR)/bad/antenna.log; echo "views-antenna-bad: FAIL, the check stopped for another reason"; exit 1; fi

# Copy the final netlist once it equals the DEF's. laypnr declares the wires
# in an order of its own and heads the file with its version, so both are
# compared without those lines.
$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_NETLIST) $(VIEWS_DIR)/abstract/netlist.v
	grep -v '^ wire \|^// generated-by: laypnr ' $< > $(VIEWS_DIR)/abstract/final.body
	grep -v '^ wire \|^// generated-by: laypnr ' $(VIEWS_DIR)/abstract/netlist.v > $(VIEWS_DIR)/abstract/def.body
	@cmp -s $(VIEWS_DIR)/abstract/final.body $(VIEWS_DIR)/abstract/def.body \
	  || { echo "views: FAIL, $< is not the netlist of $(VIEWS_DEF)"; exit 1; }
	@! grep -q '\.VDD(\|\.VSS(' $< || { echo "views: FAIL, $< has supply pins"; exit 1; }
	cp $< $@
	@echo "views: $@ equals the netlist of $(VIEWS_DEF), $$(grep -c '^ sg13g2_\|^ RM_' $@) instances"

# Timing model of each corner, in a session of its own
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_DIR)/model/func.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef scripts/views_model.tcl
	$(call views_run,model-$*,env $(VIEWS_ENV) LIB_FILES="$(call views_libs,$*)" \
	  SPEF_FILE=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.spef SDC_FILE=$(VIEWS_DIR)/model/func.sdc \
	  MODEL_FILE=$@ LIBRARY_NAME=$(VIEWS_DESIGN)_$* $(VIEWS_TOOL_RUN) scripts/views_model.tcl)
