# Continuous integration

CI_STEPS := ci-model ci-function ci-flow ci-floorplan ci-early ci-layout ci-routing ci-scan ci-loop1 ci-equiv \
	ci-eco-bench ci-eco ci-eco-equiv

.PHONY: ci ci-steps $(CI_STEPS)

# Run independent steps side by side. Each tool keeps its own fixed thread
# count; the layout flow itself runs one stage at a time.
CI_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-steps: $(CI_STEPS)

# Run the reference model's tests
ci-model:
	@echo "ci: reference model tests"
	python3 -m pytest -p no:cacheprovider model

# Run the bench, its coverage and the mutants through sign-off
ci-function:
	@echo "ci: sign-off of the design description, bench, coverage and mutants"
	signoff run signoff/mudskipper_cpr.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

# Build the layout at full size as far as it goes
ci-flow: ci-model
	@echo "ci: layout flow at full size"
	$(MAKE) -j 1 synth
	$(MAKE) -j 1 $(CI_LAYOUT_TARGET)

# Hold the placed design to the floorplan and scan targets
ci-floorplan: ci-flow
	@echo "ci: floorplan and scan targets"
	$(MAKE) -j 1 check-floorplan

# Judge the constraints and taps on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off of the placed layout"
	signoff run signoff/mudskipper_cpr.toml --early build/layout/place.def --out build/signoff-ci-early

# Judge the routed layout: legal cells and macros, supplies, router rules, and
# setup and hold in both modes with extracted wires
ci-layout: ci-flow
	@echo "ci: sign-off of the routed layout"
	signoff run signoff/mudskipper_cpr.toml --only placement,macros,grid,antenna,slack --out build/signoff-ci-layout

# Judge the routes in a run of their own beside the others, since this check
# alone takes about 25 minutes
ci-routing: ci-flow
	@echo "ci: sign-off's routing check of the routed layout"
	signoff run signoff/mudskipper_cpr.toml --only routing --out build/signoff-ci-routing

# Shift through every scan chain of the final netlist, and check the reset
ci-scan: ci-flow
	@echo "ci: scan shift and reset checks"
	$(MAKE) -j 1 scan-shift reset-check

# Hold loop 1 to its slack for the late change, with the extracted wires of
# ci-layout. A miss passes only while signoff/pending lists it.
ci-loop1: ci-layout
	@echo "ci: loop-1 slack of the routed layout"
	@if $(MAKE) -j 1 loop1-report SIGNOFF_DIR=build/signoff-ci-layout; then :; \
	elif grep -q '^loop1-report ' signoff/pending; then echo "ci: loop1-report failed and is listed in signoff/pending"; \
	else echo "ci: loop1-report failed and is not listed in signoff/pending"; exit 1; fi

# Prove the last netlist of the flow equal to the RTL, after the scan step,
# which writes the netlist that both read
ci-equiv: ci-scan
	@echo "ci: equivalence of the netlist with the RTL"
	$(MAKE) -j 1 $(CI_EQUIV_TARGET)

CI_LAYOUT_TARGET ?= final
CI_EQUIV_TARGET ?= equiv-final

# Run the late change's bench on the changed RTL, after the exhaustive check of
# its judgement and that check's run on bad forms
ci-eco-bench:
	@echo "ci: late change's judgement and bench"
	$(MAKE) -j 1 eco-judge eco-judge-bad
	$(MAKE) -j 1 eco-bench

# Make the late change on the routed base that ci-flow built, after the bench
# has written the changed RTL that both read, and check the parts that stay
# frozen. It waits for ci-floorplan too, since both bring the layout stages'
# input lists up to date, and two makes must not write them at once.
ci-eco: ci-flow ci-eco-bench ci-floorplan
	@echo "ci: late change on the routed database"
	$(MAKE) -j 1 eco-change
	$(MAKE) -j 1 eco-frozen

# Prove the late change's netlist equal to the changed RTL
ci-eco-equiv: ci-eco
	@echo "ci: equivalence of the late change's netlist with the changed RTL"
	$(MAKE) -j 1 eco-equiv
