# Continuous integration

CI_STEPS := ci-model ci-function ci-flow ci-floorplan ci-early ci-layout ci-equiv

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Run the reference model's tests
ci-model:
	@echo "ci: reference model tests"
	python3 -m pytest -p no:cacheprovider model

# Run the bench through sign-off; mutants join once every run passes
ci-function:
	@echo "ci: sign-off of the design description and bench"
	signoff run signoff/mudskipper_cpr.toml --only lock,design,bench --out build/signoff-ci-function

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

# Judge the routed layout: legal cells and macros, supplies, routes and router rules
ci-layout: ci-flow
	@echo "ci: sign-off of the routed layout"
	signoff run signoff/mudskipper_cpr.toml --only placement,macros,grid,routing,antenna --out build/signoff-ci-layout

# Prove the last netlist of the flow equal to the RTL
ci-equiv: ci-flow
	@echo "ci: equivalence of the netlist with the RTL"
	$(MAKE) $(CI_EQUIV_TARGET)

CI_LAYOUT_TARGET ?= final
CI_EQUIV_TARGET ?= equiv-synth
