# Checks run on every landing

RTL_ALL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIGNOFF := signoff
CI_BUILD := build/ci
CI_CASES := workload random directed_keys directed_offsets directed_stream limits peak
CI_SOURCE_CHECKS := lock,design,bench,coverage,mutants

CI_LAYOUT_CHECKS := constrained,exceptions,macros,grid,routing,slack

.PHONY: ci lint bench early check-targets flow-ci model-check equiv-ci layout-gates router-gates

# Lint the whole design
lint:
	@echo "lint: $(words $(RTL_ALL)) files"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl --top-module jpe_top $(RTL_ALL)

# Check the reference model, its own bad case and the committed cases
model-check:
	python3 model/jpe_model.py --self-test
	@if python3 model/jpe_model.py --self-test-bad > $(CI_BUILD)/self-test-bad.log 2>&1; then \
	  echo "model-check: the self-test passed a wrong expected value"; exit 1; \
	else \
	  echo "model-check: the self-test fails on a wrong expected value, as it must"; \
	fi
	python3 model/jpe_model.py --check $(addprefix tests/cases/,$(CI_CASES))
	rm -rf $(CI_BUILD)/cases
	python3 model/gen_cases.py --out $(CI_BUILD)/cases
	@for case in $(CI_CASES); do \
	  diff -r -q $(CI_BUILD)/cases/$$case tests/cases/$$case || { echo "model-check: $$case differs from its generator"; exit 1; }; \
	done
	@echo "model-check: committed cases equal the generator's"

# Run the bench and the source checks through the sign-off command
bench:
	$(SIGNOFF) run signoff/jpe_top.toml --only $(CI_SOURCE_CHECKS) --out $(CI_BUILD)/bench

# Hold each level's constraints to its limits on the placed design
early: engine-place top-place
	$(SIGNOFF) run signoff/jpe_engine.toml --early $(ENGINE_BUILD)/4_place.def --out $(CI_BUILD)/early_engine
	$(SIGNOFF) run signoff/jpe_top.toml --early $(TOP_BUILD)/4_place.def --out $(CI_BUILD)/early_top

# Hold the placed design to the floorplan and scan targets
check-targets: top-check

own-checks-ci: flow-ci

# Build both levels as far as the flow goes
flow-ci: engine top

# Hold each routed level to the sign-off command's checks of unconstrained
# endpoints, constraints that match nothing, macros, supply connections,
# unrouted or shorted nets and slack. A miss that signoff/pending lists
# leaves the run open, which passes here; any other fails it.
layout-gates: flow-ci
	$(SIGNOFF) run signoff/jpe_engine.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_BUILD)/layout_engine
	$(SIGNOFF) run signoff/jpe_top.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_BUILD)/layout_top

# Fail on a violation that the router left in a level's last route,
# unless signoff/pending lists that level's drc item
router-gates: flow-ci
	@for entry in jpe_engine:$(ENGINE_BUILD)/7_route_drc.rpt jpe_top:$(TOP_BUILD)/7_eco_drc.rpt; do \
	  level=$${entry%%:*}; report=$${entry#*:}; \
	  [ -f $$report ] || { echo "router-gates: $$level: no router report $$report"; exit 1; }; \
	  count=$$(grep -c 'violation type:' $$report || true); \
	  if [ "$$count" -gt 0 ] && ! grep -q "^$$level:drc " signoff/pending; then \
	    echo "router-gates: $$level: $$count router violations in $$report, not listed in signoff/pending"; exit 1; \
	  fi; \
	  echo "router-gates: $$level: $$count router violations in $$report"; \
	done

# Prove each level's last netlist equal to its RTL
equiv-ci: flow-ci
	$(MAKE) --no-print-directory equiv

ci: | $(CI_BUILD)
ci: lint model-check bench flow-ci router-gates layout-gates early check-targets equiv-ci own-checks-ci
	@echo "ci: all checks passed"

model-check: | $(CI_BUILD)
$(CI_BUILD):
	mkdir -p $@
