# Checks run on every landing

RTL_ALL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIGNOFF := signoff
CI_BUILD := build/ci
CI_CASES := workload random directed_keys directed_offsets directed_stream directed_round limits peak
# The bench and its coverage run here; its mutants run in each level's
# whole sign-off run (make signoff), where they took 20 minutes.
CI_SOURCE_CHECKS := lock,design,bench,coverage

# Unconstrained endpoints and constraints that match nothing are judged by
# the early runs on the final layouts. The routed runs' own audit of them
# reads the extracted wires and took 43 minutes on the top.
CI_LAYOUT_CHECKS := macros,grid,routing,slack

# Cores for each sign-off run; left empty, the command takes every core
CI_SIGNOFF_CORES ?=
CI_SIGNOFF_JOBS = $(if $(CI_SIGNOFF_CORES),-j $(CI_SIGNOFF_CORES))

.PHONY: ci ci-lanes lint bench early early-engine early-top check-targets flow-ci model-check equiv-ci \
  layout-gates layout-gates-engine layout-gates-top router-gates router-gates-engine router-gates-top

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
	$(SIGNOFF) run signoff/jpe_top.toml --only $(CI_SOURCE_CHECKS) $(CI_SIGNOFF_JOBS) --out $(CI_BUILD)/bench

# Hold each level's constraints to its limits on its final layout, with
# ideal clocks and no parasitics: unconstrained endpoints, constraints that
# match nothing, exceptions and taps
early: early-engine early-top

early-engine:
	$(SIGNOFF) run signoff/jpe_engine.toml --early $(ENGINE_FINAL).def $(CI_SIGNOFF_JOBS) --out $(CI_BUILD)/early_engine

early-top:
	$(SIGNOFF) run signoff/jpe_top.toml --early $(TOP_BUILD)/7_eco.def $(CI_SIGNOFF_JOBS) --out $(CI_BUILD)/early_top

# Hold the placed design to the floorplan and scan targets
check-targets: top-check

# Build both levels as far as the flow goes
flow-ci: engine top

# Hold each routed level to the sign-off command's checks of macros,
# supply connections, unrouted or shorted nets and slack. A miss that
# signoff/pending lists leaves the run open, which passes here; any other
# fails it.
layout-gates: layout-gates-engine layout-gates-top

layout-gates-engine:
	$(SIGNOFF) run signoff/jpe_engine.toml --only $(CI_LAYOUT_CHECKS) $(CI_SIGNOFF_JOBS) --out $(CI_BUILD)/layout_engine

layout-gates-top:
	$(SIGNOFF) run signoff/jpe_top.toml --only $(CI_LAYOUT_CHECKS) $(CI_SIGNOFF_JOBS) --out $(CI_BUILD)/layout_top

# Fail on a violation that the router left in a level's last route,
# unless signoff/pending lists that level's drc item
router-gates: router-gates-engine router-gates-top

define router_gate
	@level=$(1); report=$(2); \
	[ -f $$report ] || { echo "router-gates: $$level: no router report $$report"; exit 1; }; \
	count=$$(grep -c 'violation type:' $$report || true); \
	if [ "$$count" -gt 0 ] && ! grep -q "^$$level:drc " signoff/pending; then \
	  echo "router-gates: $$level: $$count router violations in $$report, not listed in signoff/pending"; exit 1; \
	fi; \
	echo "router-gates: $$level: $$count router violations in $$report"
endef

router-gates-engine:
	$(call router_gate,jpe_engine,$(ENGINE_BUILD)/7_route_drc.rpt)

router-gates-top:
	$(call router_gate,jpe_top,$(TOP_BUILD)/7_eco_drc.rpt)

# Prove each level's last netlist equal to its RTL
equiv-ci:
	$(MAKE) --no-print-directory equiv

# Outside a CI lane, build what each check reads first. In a lane the
# flow is built already, and the check's make must not write where
# another lane works.
ifndef CI_LANE
router-gates-engine layout-gates-engine early-engine: engine
router-gates-top layout-gates-top early-top equiv-ci own-checks-ci: flow-ci
endif

model-check: | $(CI_BUILD)
$(CI_BUILD):
	mkdir -p $@

# CI lanes
# The flow lane holds the layout runs' pinned threads, and the check lane
# takes the rest of the cores, with the bench ahead of the level checks.
# Where the check lane would get fewer than the four threads of the
# equivalence check and the own checks, every part runs in turn.
CI_CORES ?= $(shell nproc)
CI_FLOW_WIDTH := $(THREADS)
CI_CHECK_WIDTH := $(shell echo $$(( $(CI_CORES) - $(CI_FLOW_WIDTH) )))

CI_SOURCE_PARTS := ci-lint ci-model-check
CI_FLOW_PARTS := ci-engine-flow ci-top-place ci-check-targets ci-top-flow ci-router-gates-top ci-layout-gates-top
CI_CHECK_PARTS := ci-router-gates-engine ci-early-engine ci-layout-gates-engine ci-early-top ci-equiv ci-own-checks
CI_PARTS := $(CI_SOURCE_PARTS) ci-bench $(CI_FLOW_PARTS) $(CI_CHECK_PARTS)
.PHONY: $(CI_PARTS)

# Make each part of a lane wait for the one before it: $(call ci_chain,PARTS)
ci_chain = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))

# Chain a lane and give its parts the lane's width: $(call ci_lane,PARTS,WIDTH)
ci_lane = $(call ci_chain,$(1))$(foreach part,$(1),$(eval $(part): private CI_WIDTH := $(2)))

ifeq ($(shell [ $(CI_CHECK_WIDTH) -ge 4 ] && echo yes),yes)
CI_LANES := 2
$(call ci_lane,$(CI_FLOW_PARTS),$(CI_FLOW_WIDTH))
$(call ci_lane,$(CI_SOURCE_PARTS) ci-bench $(CI_CHECK_PARTS),$(CI_CHECK_WIDTH))
CI_PLAN := two lanes, flow $(CI_FLOW_WIDTH) threads and checks $(CI_CHECK_WIDTH)
else
CI_LANES := 1
$(call ci_lane,$(CI_SOURCE_PARTS) ci-bench $(CI_FLOW_PARTS) $(CI_CHECK_PARTS),$(CI_CORES))
CI_PLAN := one lane
endif

# Give the sign-off command the most cores whose peak stays within the
# lane. It starts a run of up to four threads as soon as one of its cores
# is free, so with -j J it can keep J + 3 threads busy, or 2J - 1 below four.
ci_signoff_cores = $(shell width=$(1); if [ $$width -ge 7 ]; then echo $$((width - 3)); else echo $$(((width + 1) / 2)); fi)

# Run one part in a make of its own and print its wall time, with each
# line marked by the part: $(call ci_run,TARGETS)
# The part's make gets -j1, since the lane holds only that part's threads,
# and make's warning that this resets the jobserver is dropped.
define ci_run
	@echo "$@: started"
	@set -o pipefail; start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 CI_LANE=1 CI_SIGNOFF_CORES=$(call ci_signoff_cores,$(CI_WIDTH)) $(1) 2>&1 \
	  | sed -u -e '/-j1 forced in submake/d' -e 's/^/$(@:ci-%=%) | /'; then \
	  echo "$@: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$@: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
endef

# Parts, each after the parts whose output it reads
ci-lint:
	$(call ci_run,lint)

ci-model-check:
	$(call ci_run,model-check)

ci-bench:
	$(call ci_run,bench)

ci-engine-flow:
	$(call ci_run,engine)

ci-top-place: ci-engine-flow
	$(call ci_run,top-place)

ci-check-targets: ci-top-place
	$(call ci_run,check-targets)

ci-top-flow: ci-top-place
	$(call ci_run,top)

ci-router-gates-engine: ci-engine-flow
	$(call ci_run,router-gates-engine)

ci-early-engine: ci-engine-flow
	$(call ci_run,early-engine)

ci-layout-gates-engine: ci-engine-flow
	$(call ci_run,layout-gates-engine)

ci-early-top: ci-top-flow
	$(call ci_run,early-top)

ci-router-gates-top: ci-top-flow
	$(call ci_run,router-gates-top)

ci-layout-gates-top: ci-top-flow
	$(call ci_run,layout-gates-top)

ci-equiv: ci-engine-flow ci-top-flow
	$(call ci_run,equiv)

ci-own-checks: ci-engine-flow ci-top-flow
	$(call ci_run,own-checks-ci)

ci-lanes: $(CI_PARTS)

# Run every part in its lane and print the total
ci:
	@echo "ci: $(CI_CORES) cores, $(CI_PLAN)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j$(CI_LANES) ci-lanes; then \
	  echo "ci: all checks passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
