# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_BAD := $(HANDOFF)/bad

# Routed layouts that the views come from.
# The top keeps copies of the engine views that its layout was built
# against, and these must equal the engine's own.
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_ENGINE_BUILD ?= $(ENGINE_BUILD)
HANDOFF_TOP := $(HANDOFF_TOP_BUILD)/7_eco
HANDOFF_ENGINE := $(HANDOFF_ENGINE_BUILD)/8_final
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_BUILD)/views
HANDOFF_ENGINE_VIEWS := $(HANDOFF_ENGINE_BUILD)/views
HANDOFF_ENGINE_COPIES := jpe_engine.lef jpe_engine_ss.lib jpe_engine_tt.lib jpe_engine_ff.lib jpe_engine_scan.txt

# Corners and modes
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func bist shift
HANDOFF_VIEW_MODES := func shift

# Libraries of each corner, and the kit's register library that fixes
# the corner's operating point
handoff_libs_ss := $(LIBS_SS)
handoff_libs_tt := $(ENGINE_LIBS_TT)
handoff_libs_ff := $(LIBS_FF)
handoff_point_ss := $(call asap7_seq,LVT,SS)
handoff_point_tt := $(call asap7_seq,LVT,TT)
handoff_point_ff := $(call asap7_seq,LVT,FF)
handoff_slower_tt := ss
handoff_slower_ff := tt
handoff_top_libs = $(handoff_libs_$(1)) $(HANDOFF)/jpe_engine_$(1).lib

# Parasitics of each corner.
# The kit has one set of extraction rules, so the top flow writes the same
# extraction for both of its corners, and typical takes it too.
handoff_top_spef_ss := $(HANDOFF_TOP)_ss.spef
handoff_top_spef_tt := $(HANDOFF_TOP)_ss.spef
handoff_top_spef_ff := $(HANDOFF_TOP)_ff.spef

# Names of the views
handoff_liberty = $(HANDOFF)/jpe_top$(if $(filter func,$(1)),,_$(1))_$(2).lib
handoff_sdc = $(HANDOFF)/jpe_top_$(1)_$(2).sdc
HANDOFF_COPIES := $(HANDOFF)/jpe_top.gds $(HANDOFF)/jpe_top.v $(HANDOFF)/jpe_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jpe_top_$(corner).spef $(HANDOFF)/jpe_engine_$(corner).spef) \
  $(HANDOFF)/jpe_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jpe_engine_$(corner).lib)

HANDOFF_LAYOUT_ENV := LAYOUT=$(HANDOFF_TOP) WORK=$(HANDOFF_WORK) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: handoff handoff-inputs handoff-copy handoff-lef handoff-liberty handoff-sdc handoff-scan handoff-bist handoff-spares \
  handoff-views handoff-check handoff-bad clean-handoff

handoff: handoff-check

# Refuse a top that was laid out against another engine, by its views
# and by the engine that its layout holds
handoff-inputs: engine top
	@mkdir -p $(HANDOFF_WORK)
	@for view in $(HANDOFF_ENGINE_COPIES); do \
	  cmp -s $(HANDOFF_TOP_VIEWS)/$$view $(HANDOFF_ENGINE_VIEWS)/$$view \
	    || { echo "handoff: $(HANDOFF_TOP_VIEWS)/$$view differs from $(HANDOFF_ENGINE_VIEWS)/$$view, so rebuild the top"; exit 1; }; \
	done
	@env LAYOUT=$(HANDOFF_TOP) ENGINE_LEF=$(HANDOFF_ENGINE_VIEWS)/jpe_engine.lef $(PNR_RUN) flow/handoff/layout_inputs.tcl \
	  > $(HANDOFF_WORK)/inputs.log 2>&1 || { grep "^inputs:" $(HANDOFF_WORK)/inputs.log | tail -n 5; exit 1; }
	@grep "^inputs:" $(HANDOFF_WORK)/inputs.log
	@echo "handoff: the top was laid out against the engine's current views"

# Copy the layout, the netlists, the parasitics and the engine's views.
# The top's two corner extractions must be one, since typical takes it too.
handoff-copy: handoff-inputs
	@$(STAGE) handoff-copy $(HANDOFF_WORK) \
	  "$(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_ENGINE).v $(HANDOFF_TOP)_ss.spef $(HANDOFF_TOP)_ff.spef $(HANDOFF_ENGINE).spef \
	   $(addprefix $(HANDOFF_TOP_VIEWS)/,$(HANDOFF_ENGINE_COPIES))" \
	  "$(HANDOFF_COPIES)" -- \
	  sh -c 'cmp $(HANDOFF_TOP)_ss.spef $(HANDOFF_TOP)_ff.spef \
	    && cp $(HANDOFF_TOP).gds $(HANDOFF)/jpe_top.gds \
	    && cp $(HANDOFF_TOP).v $(HANDOFF)/jpe_top.v \
	    && cp $(HANDOFF_ENGINE).v $(HANDOFF)/jpe_engine.v \
	    $(foreach corner,$(HANDOFF_CORNERS),&& cp $(handoff_top_spef_$(corner)) $(HANDOFF)/jpe_top_$(corner).spef \
	      && cp $(HANDOFF_ENGINE).spef $(HANDOFF)/jpe_engine_$(corner).spef \
	      && cp $(HANDOFF_TOP_VIEWS)/jpe_engine_$(corner).lib $(HANDOFF)/jpe_engine_$(corner).lib) \
	    && cp $(HANDOFF_TOP_VIEWS)/jpe_engine.lef $(HANDOFF)/jpe_engine.lef'

# Abstract with the L outline
handoff-lef: handoff-inputs
	@$(STAGE) handoff-lef $(HANDOFF_WORK) \
	  "flow/handoff/abstract.tcl $(HANDOFF_TOP).odb" \
	  "$(HANDOFF)/jpe_top.lef" -- \
	  env $(HANDOFF_LAYOUT_ENV) OUTPUT=$(HANDOFF)/jpe_top.lef $(PNR_RUN) flow/handoff/abstract.tcl

# Timing views, one session a mode and corner
define handoff_liberty_stage
	@$(STAGE) handoff-liberty-$(1)-$(2) $(HANDOFF_WORK) \
	  "flow/handoff/timing_model.tcl $(TOP_SDC_ALL) /opt/signoff/sdc.tcl $(HANDOFF_TOP).odb $(handoff_top_spef_$(2)) $(HANDOFF)/jpe_engine_$(2).lib" \
	  "$(call handoff_liberty,$(1),$(2))" -- \
	  env $(HANDOFF_LAYOUT_ENV) MODE=$(1) CORNER=$(2) LIBS="$(call handoff_top_libs,$(2))" SPEF=$(handoff_top_spef_$(2)) \
	  OUTPUT=$(call handoff_liberty,$(1),$(2)) $(PNR_RUN) flow/handoff/timing_model.tcl

endef

handoff-liberty: handoff-copy
	$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty_stage,$(mode),$(corner))))

# Constraints with the budgets as numbers, in two sessions a mode and corner.
# The first resolves the budgets and records every port's slack, and the
# second puts back the credit that the numbers lose.
define handoff_sdc_stage
	@$(STAGE) handoff-sdc-numbers-$(1)-$(2) $(HANDOFF_WORK) \
	  "flow/handoff/constraints.tcl $(TOP_SDC_ALL) /opt/signoff/sdc.tcl $(HANDOFF_TOP).odb $(handoff_top_spef_$(2)) $(HANDOFF)/jpe_engine_$(2).lib" \
	  "$(HANDOFF_WORK)/jpe_top_$(1)_$(2)_numbers.sdc $(HANDOFF_WORK)/jpe_top_$(1)_$(2)_slack.txt" -- \
	  env $(HANDOFF_LAYOUT_ENV) MODE=$(1) CORNER=$(2) LIBS="$(call handoff_top_libs,$(2))" SPEF=$(handoff_top_spef_$(2)) \
	  OUTPUT=$(HANDOFF_WORK)/jpe_top_$(1)_$(2)_numbers.sdc RECORD=$(HANDOFF_WORK)/jpe_top_$(1)_$(2)_slack.txt \
	  $(PNR_RUN) flow/handoff/constraints.tcl
	@$(STAGE) handoff-sdc-$(1)-$(2) $(HANDOFF_WORK) \
	  "flow/handoff/constraints_credit.tcl $(HANDOFF_WORK)/jpe_top_$(1)_$(2)_numbers.sdc $(HANDOFF_WORK)/jpe_top_$(1)_$(2)_slack.txt" \
	  "$(call handoff_sdc,$(1),$(2))" -- \
	  env $(HANDOFF_LAYOUT_ENV) MODE=$(1) CORNER=$(2) LIBS="$(call handoff_top_libs,$(2))" SPEF=$(handoff_top_spef_$(2)) \
	  NUMBERS=$(HANDOFF_WORK)/jpe_top_$(1)_$(2)_numbers.sdc RECORD=$(HANDOFF_WORK)/jpe_top_$(1)_$(2)_slack.txt \
	  OUTPUT=$(call handoff_sdc,$(1),$(2)) $(PNR_RUN) flow/handoff/constraints_credit.tcl

endef

handoff-sdc: handoff-copy
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_stage,$(mode),$(corner))))

# Scan chains traced on the routed top, with the engine's own
handoff-scan: handoff-inputs
	@$(STAGE) handoff-scan-trace $(HANDOFF_WORK) \
	  "flow/handoff/scan_chains.tcl flow/common/scan_trace.tcl $(HANDOFF_TOP).odb $(HANDOFF_ENGINE_VIEWS)/jpe_engine_scan.txt" \
	  "$(HANDOFF_WORK)/jpe_top_chains.txt" -- \
	  env $(HANDOFF_LAYOUT_ENV) ENGINE_CHAINS=$(HANDOFF_ENGINE_VIEWS)/jpe_engine_scan.txt OUTPUT=$(HANDOFF_WORK)/jpe_top_chains.txt \
	  $(PNR_RUN) flow/handoff/scan_chains.tcl
	@$(STAGE) handoff-scan $(HANDOFF_WORK) \
	  "flow/handoff/scan_definition.tcl $(HANDOFF_WORK)/jpe_top_chains.txt $(HANDOFF_ENGINE_VIEWS)/jpe_engine_scan.txt constraints/top/shift.sdc" \
	  "$(HANDOFF)/jpe_top_scan.json $(HANDOFF)/jpe_top_scan.txt" -- \
	  tclsh flow/handoff/scan_definition.tcl $(HANDOFF_WORK)/jpe_top_chains.txt $(HANDOFF_ENGINE_VIEWS)/jpe_engine_scan.txt \
	  constraints/top/shift.sdc $(HANDOFF)/jpe_top_scan.json $(HANDOFF)/jpe_top_scan.txt

# Memory BIST definition from the RTL's constants
HANDOFF_BIST_SOURCES := rtl/jpe_pkg.sv rtl/top/tap.sv rtl/top/bist_cdc.sv rtl/top/jpe_top.sv rtl/engine/mbist.sv \
  rtl/engine/window.sv rtl/lib/sram_256x64.sv rtl/lib/sram_64x256.sv constraints/top/func.sdc

handoff-bist:
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) handoff-bist $(HANDOFF_WORK) \
	  "flow/handoff/bist_definition.tcl $(HANDOFF_BIST_SOURCES)" \
	  "$(HANDOFF)/jpe_top_bist.json $(HANDOFF)/jpe_top_bist.txt" -- \
	  tclsh flow/handoff/bist_definition.tcl $(HANDOFF)/jpe_top_bist.json $(HANDOFF)/jpe_top_bist.txt

# Spare cells of each level, for a metal-only change. The list comes from
# the level's final layout, whose reach and spare area are judged again.
handoff-spares: handoff-inputs
	@env LEVEL=jpe_engine DESIGN=$(HANDOFF_ENGINE).def LEFS="$(LEFS)" SPARE_REACH=$(SPARE_REACH) \
	  SPARE_LIST=$(HANDOFF)/jpe_engine_spares.csv $(PNR_RUN) flow/check/spares.tcl > $(HANDOFF_WORK)/spares_engine.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/spares_engine.log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(HANDOFF_WORK)/spares_engine.log
	@env LEVEL=jpe_top DESIGN=$(HANDOFF_TOP).def LEFS="$(LEFS) $(HANDOFF_TOP_VIEWS)/jpe_engine.lef" SPARE_REACH=$(SPARE_REACH) \
	  SPARE_LIST=$(HANDOFF)/jpe_top_spares.csv $(PNR_RUN) flow/check/spares.tcl > $(HANDOFF_WORK)/spares_top.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/spares_top.log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(HANDOFF_WORK)/spares_top.log

# Every view, with a list of checksums
handoff-views: handoff-copy handoff-lef handoff-liberty handoff-sdc handoff-scan handoff-bist handoff-spares
	@cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name SHA256SUMS ! -name checks.txt -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff-views: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# Commands of the checks: $(call handoff_check_NAME,CHECK,VIEW,...)
HANDOFF_RUN_CHECK := flow/handoff/run_check.sh
HANDOFF_TECH_OVERLAP := $(HANDOFF_WORK)/asap7_tech_overlap.lef
HANDOFF_PORTS_TOP := $(HANDOFF_WORK)/ports_jpe_top.txt
HANDOFF_PORTS_ENGINE := $(HANDOFF_WORK)/ports_jpe_engine.txt
handoff_check_netlist_top = env CHECK=$(1) LEVEL=jpe_top NETLIST=$(2) LEFS="$(LEFS) $(HANDOFF)/jpe_engine.lef" \
  LIBS="$(call handoff_top_libs,ss)" PORTS=$(HANDOFF_PORTS_TOP) $(PNR_RUN) flow/handoff/check_netlist.tcl
handoff_check_netlist_engine = env CHECK=$(1) LEVEL=jpe_engine NETLIST=$(2) LEFS="$(LEFS)" \
  LIBS="$(LIBS_SS)" PORTS=$(HANDOFF_PORTS_ENGINE) $(PNR_RUN) flow/handoff/check_netlist.tcl
handoff_check_spef_top = env CHECK=$(1) LEVEL=jpe_top NETLIST=$(HANDOFF)/jpe_top.v SPEF=$(2) \
  LEFS="$(LEFS) $(HANDOFF)/jpe_engine.lef" LIBS="$(call handoff_top_libs,$(3))" $(PNR_RUN) flow/handoff/check_spef.tcl
handoff_check_spef_engine = env CHECK=$(1) LEVEL=jpe_engine NETLIST=$(HANDOFF)/jpe_engine.v SPEF=$(2) \
  LEFS="$(LEFS)" LIBS="$(handoff_libs_$(3))" $(PNR_RUN) flow/handoff/check_spef.tcl
handoff_check_lef_top = env CHECK=$(1) LEF=$(2) TECH=$(3) MACRO=jpe_top PORTS=$(HANDOFF_PORTS_TOP) \
  GEOMETRY=$(HANDOFF_TOP_BUILD)/geometry.tcl BLOCKED="M1 M2 M3 M4 M5 M6 M7 M8" POWER_LAYER=M9 \
  $(PNR_RUN) flow/handoff/check_lef.tcl
handoff_check_lef_engine = env CHECK=$(1) LEF=$(2) TECH=$(TECH_LEF) MACRO=jpe_engine PORTS=$(HANDOFF_PORTS_ENGINE) \
  $(PNR_RUN) flow/handoff/check_lef.tcl
handoff_check_liberty = env CHECK=$(1) LIBERTY=$(2) CELL=$(3) PORTS=$(4) CORNER_LIBERTY=$(handoff_point_$(5)) \
  SLOWER=$(if $(handoff_slower_$(5)),$(subst _$(5).lib,_$(handoff_slower_$(5)).lib,$(2))) \
  $(PNR_RUN) flow/handoff/check_liberty.tcl
handoff_check_sdc = env CHECK=$(1) SDC=$(2) RECORD=$(HANDOFF_WORK)/jpe_top_$(3)_$(4)_slack.txt NETLIST=$(HANDOFF)/jpe_top.v \
  SPEF=$(HANDOFF)/jpe_top_$(4).spef LEFS="$(LEFS) $(HANDOFF)/jpe_engine.lef" LIBS="$(call handoff_top_libs,$(4))" \
  $(PNR_RUN) flow/handoff/check_sdc.tcl
HANDOFF_ENGINE_COUNT := $(shell sed -n 's/.*NUM_ENGINES = \([0-9]*\);.*/\1/p' rtl/jpe_pkg.sv)
handoff_check_gds = python3 flow/handoff/check_gds.py --name $(1) --gds $(2) --top jpe_top \
  --geometry $(HANDOFF_TOP_BUILD)/geometry.tcl --block jpe_engine --block-lef $(HANDOFF)/jpe_engine.lef \
  --block-count $(HANDOFF_ENGINE_COUNT)
handoff_check_definition = tclsh flow/handoff/check_definitions.tcl $(1) $(3) $(2) $(HANDOFF)/jpe_top.v $(HANDOFF)/jpe_engine.v

# Run one check and note a failure: $(call handoff_run,CHECK,COMMAND)
handoff_run = $(HANDOFF_RUN_CHECK) $(1) $(HANDOFF_WORK)/checks/$(1).log $(2) || failed="$$failed $(1)";

# Read every view back and compare it with the netlists.
# The netlist checks write the port lists that the others compare with.
handoff-check: handoff-views
	@sed 's/^#LAYER OVERLAP/LAYER OVERLAP/; s/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/; s/^#END OVERLAP/END OVERLAP/' \
	  $(TECH_LEF) > $(HANDOFF_TECH_OVERLAP)
	@grep -q "^LAYER OVERLAP" $(HANDOFF_TECH_OVERLAP) || { echo "handoff-check: no OVERLAP layer to enable in $(TECH_LEF)"; exit 1; }
	@failed=""; \
	$(call handoff_run,check-netlist-top,$(call handoff_check_netlist_top,check-netlist-top,$(HANDOFF)/jpe_top.v)) \
	$(call handoff_run,check-netlist-engine,$(call handoff_check_netlist_engine,check-netlist-engine,$(HANDOFF)/jpe_engine.v)) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_run,check-spef-top-$(corner),$(call handoff_check_spef_top,check-spef-top-$(corner),$(HANDOFF)/jpe_top_$(corner).spef,$(corner))) \
	  $(call handoff_run,check-spef-engine-$(corner),$(call handoff_check_spef_engine,check-spef-engine-$(corner),$(HANDOFF)/jpe_engine_$(corner).spef,$(corner)))) \
	$(call handoff_run,check-lef-top,$(call handoff_check_lef_top,check-lef-top,$(HANDOFF)/jpe_top.lef,$(HANDOFF_TECH_OVERLAP))) \
	$(call handoff_run,check-lef-top-kit,$(call handoff_check_lef_top,check-lef-top-kit,$(HANDOFF)/jpe_top.lef,$(TECH_LEF))) \
	$(call handoff_run,check-lef-engine,$(call handoff_check_lef_engine,check-lef-engine,$(HANDOFF)/jpe_engine.lef)) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(foreach mode,$(HANDOFF_VIEW_MODES), \
	    $(call handoff_run,check-liberty-$(mode)-$(corner),$(call handoff_check_liberty,check-liberty-$(mode)-$(corner),$(call handoff_liberty,$(mode),$(corner)),jpe_top,$(HANDOFF_PORTS_TOP),$(corner)))) \
	  $(call handoff_run,check-liberty-engine-$(corner),$(call handoff_check_liberty,check-liberty-engine-$(corner),$(HANDOFF)/jpe_engine_$(corner).lib,jpe_engine,$(HANDOFF_PORTS_ENGINE),$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_run,check-sdc-$(mode)-$(corner),$(call handoff_check_sdc,check-sdc-$(mode)-$(corner),$(call handoff_sdc,$(mode),$(corner)),$(mode),$(corner))))) \
	$(call handoff_run,check-gds,$(call handoff_check_gds,check-gds,$(HANDOFF)/jpe_top.gds)) \
	$(call handoff_run,check-scan,$(call handoff_check_definition,check-scan,$(HANDOFF)/jpe_top_scan.json,scan)) \
	$(call handoff_run,check-bist,$(call handoff_check_definition,check-bist,$(HANDOFF)/jpe_top_bist.json,bist)) \
	{ echo "Checks of the hand-off views, $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  grep -h -E "^check-[a-z0-9-]+: " $(HANDOFF_WORK)/checks/*.log; } > $(HANDOFF)/checks.txt; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-check: every check passed, results in $(HANDOFF)/checks.txt"

# Show that each check refuses a view with one fault.
# Every case writes a faulty copy under build/handoff/bad and runs the
# check on it, and passes only if the check fails.
handoff_expect_fail = \
  if ! python3 flow/handoff/bad_input.py $(1) $(2) $(3); then failed="$$failed $(1)"; \
  elif $(HANDOFF_RUN_CHECK) $(4) $(HANDOFF_BAD)/logs/$(1).log $(5); then \
    echo "bad input $(1): $(4) passed it"; failed="$$failed $(1)"; \
  else echo "bad input $(1): $(4) refused it, as it should"; fi;

handoff-bad: handoff-check
	@mkdir -p $(HANDOFF_BAD)/logs
	@failed=""; \
	$(call handoff_expect_fail,liberty-pin,$(HANDOFF)/jpe_top_ss.lib,$(HANDOFF_BAD)/jpe_top_ss.lib,check-liberty-func-ss,\
	  $(call handoff_check_liberty,check-liberty-func-ss,$(HANDOFF_BAD)/jpe_top_ss.lib,jpe_top,$(HANDOFF_PORTS_TOP),ss)) \
	$(call handoff_expect_fail,lef-direction,$(HANDOFF)/jpe_top.lef,$(HANDOFF_BAD)/jpe_top_direction.lef,check-lef-top,\
	  $(call handoff_check_lef_top,check-lef-top,$(HANDOFF_BAD)/jpe_top_direction.lef,$(HANDOFF_TECH_OVERLAP))) \
	$(call handoff_expect_fail,lef-notch,$(HANDOFF)/jpe_top.lef,$(HANDOFF_BAD)/jpe_top_notch.lef,check-lef-top-kit,\
	  $(call handoff_check_lef_top,check-lef-top-kit,$(HANDOFF_BAD)/jpe_top_notch.lef,$(TECH_LEF))) \
	$(call handoff_expect_fail,netlist-master,$(HANDOFF)/jpe_top.v,$(HANDOFF_BAD)/jpe_top.v,check-netlist-top,\
	  $(call handoff_check_netlist_top,check-netlist-top,$(HANDOFF_BAD)/jpe_top.v)) \
	$(call handoff_expect_fail,spef-net,$(HANDOFF)/jpe_top_ss.spef,$(HANDOFF_BAD)/jpe_top_ss.spef,check-spef-top-ss,\
	  $(call handoff_check_spef_top,check-spef-top-ss,$(HANDOFF_BAD)/jpe_top_ss.spef,ss)) \
	$(call handoff_expect_fail,sdc-budget,$(HANDOFF)/jpe_top_func_ss.sdc,$(HANDOFF_BAD)/jpe_top_func_ss.sdc,check-sdc-func-ss,\
	  $(call handoff_check_sdc,check-sdc-func-ss,$(HANDOFF_BAD)/jpe_top_func_ss.sdc,func,ss)) \
	$(call handoff_expect_fail,gds-notch,$(HANDOFF)/jpe_top.gds,$(HANDOFF_BAD)/jpe_top.gds,check-gds,\
	  $(call handoff_check_gds,check-gds,$(HANDOFF_BAD)/jpe_top.gds)) \
	$(call handoff_expect_fail,scan-length,$(HANDOFF)/jpe_top_scan.json,$(HANDOFF_BAD)/jpe_top_scan.json,check-scan,\
	  $(call handoff_check_definition,check-scan,$(HANDOFF_BAD)/jpe_top_scan.json,scan)) \
	$(call handoff_expect_fail,bist-macro,$(HANDOFF)/jpe_top_bist.json,$(HANDOFF_BAD)/jpe_top_bist.json,check-bist,\
	  $(call handoff_check_definition,check-bist,$(HANDOFF_BAD)/jpe_top_bist.json,bist)) \
	if [ -n "$$failed" ]; then echo "handoff-bad: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-bad: every check refused its bad input"

clean-handoff:
	rm -rf $(HANDOFF)
