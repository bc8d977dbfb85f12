# Continuous integration

CI_STEPS := ci-model ci-function ci-flow ci-floorplan ci-early ci-equiv

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Run the reference model's tests
ci-model:
	@echo "ci: reference model tests"
	python3 -m pytest -p no:cacheprovider model

# Run the bench and its mutants through sign-off
ci-function:
	@echo "ci: sign-off of the design description, bench and mutants"
	signoff run signoff/mudskipper_cpr.toml --only lock,design,bench,mutants --out build/signoff-ci-function

# Build the layout at full size as far as it goes
ci-flow: ci-model
	@echo "ci: layout flow at full size"
	$(MAKE) synth
	$(MAKE) $(CI_LAYOUT_TARGET)

# Hold the placed design to the floorplan and scan targets
ci-floorplan: ci-flow
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan

# Judge the constraints and taps on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off of the placed layout"
	signoff run signoff/mudskipper_cpr.toml --early build/layout/place.def --out build/signoff-ci-early

# Prove the last netlist of the flow equal to the RTL
ci-equiv: ci-flow
	@echo "ci: equivalence of the netlist with the RTL"
	$(MAKE) $(CI_EQUIV_TARGET)

CI_LAYOUT_TARGET ?= place
CI_EQUIV_TARGET ?= equiv-synth
