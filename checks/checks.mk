# Project checks beside sign-off

# Read this file once, since the runs below call make again with it named
ifndef CHECK_MAKEFILE
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECK_MAKEFILE)

include tools/sim.mk

CHECKS := build/checks
CHECK_TARGETS := reset-xprop scan-shift bist-gate flat-timing design-figures ir-sum port-skew
CHECK_CI_TARGETS := design-figures reset-xprop-rtl

.PHONY: own-checks own-checks-ci own-checks-verilator check-bad-inputs $(CHECK_TARGETS) \
  reset-xprop-rtl reset-xprop-netlist scan-shift-engine scan-shift-top bist-engine bist-top check-force

# Run every check, then fail if any failed
own-checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Run the checks that the placed design allows in a few minutes
own-checks-ci:
	@failed=""; \
	for target in $(CHECK_CI_TARGETS); do \
	  echo "own-checks-ci: $$target"; \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-ci: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-ci: all passed"

# Sources and models
CHECK_RTL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHECK_MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))
CHECK_CELLS := $(CHECKS)/cells.v

$(CHECK_CELLS): checks/cell_models.tcl
	@mkdir -p $(@D)
	tclsh checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# Netlists and parasitics of each level
# The hand-off netlist and extracted parasitics are read once a level has
# them. Until then its latest database from placement on is exported, with
# placement estimates of the wires. The latest is the one written last,
# since the flow writes its stages in order.
check_database = $(shell ls -t build/$(1)/[4-9]_*.odb 2>/dev/null | grep -v estimate | head -n 1)
check_export = $(CHECKS)/$(1)/$(basename $(notdir $(call check_database,$(1))))
# The hand-off layout of each level is the last that its flow writes: the
# engine's final stage and the top's ECO stage.
check_handoff = $(if $(filter jpe_top,$(1)),build/jpe_top/7_eco,build/$(1)/8_final)
check_final = $(firstword $(wildcard $(call check_handoff,$(1)).v))
check_netlist = $(or $(call check_final,$(1)),$(call check_export,$(1)).v)
check_spef = $(or $(firstword $(wildcard $(call check_handoff,$(1)).spef $(call check_handoff,$(1))_ss.spef)),$(call check_export,$(1)).spef)

CHECK_ENGINE_NETLIST ?= $(call check_netlist,jpe_engine)
CHECK_TOP_NETLIST ?= $(call check_netlist,jpe_top)
CHECK_ENGINE_SPEF ?= $(call check_spef,jpe_engine)
CHECK_TOP_SPEF ?= $(call check_spef,jpe_top)

$(CHECKS)/%.v $(CHECKS)/%.spef: build/%.odb checks/export_level.tcl
	@mkdir -p $(@D)
	@echo "export: $< to $(CHECKS)/$*.v and .spef, placement estimates"
	@env DESIGN=$< EXPORT=$(CHECKS)/$* LIBS="$(LIBS_SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_PNR_RUN) checks/export_level.tcl > $(CHECKS)/$*_export.log 2>&1 \
	  || { tail -20 $(CHECKS)/$*_export.log; exit 1; }

# Scan chain definitions from the flow, as tables for the testbenches
CHECK_ENGINE_CHAINS ?= build/jpe_engine/views/jpe_engine_scan.txt
CHECK_TOP_CHAINS ?= $(firstword $(wildcard build/jpe_top/views/jpe_top_scan*.txt) build/jpe_top/jpe_top_scan_chains.txt)

$(CHECKS)/scan/jpe_engine.hex: check-force
	@mkdir -p $(@D)
	tclsh checks/chain_table.tcl $(CHECK_ENGINE_CHAINS) $@

$(CHECKS)/scan/jpe_top.hex: check-force
	@mkdir -p $(@D)
	tclsh checks/chain_table.tcl $(CHECK_TOP_CHAINS) $@

check-force:

# Write a file list and run one testbench: $(call check_bench,RUN,TOP,FILES,PLUSARGS)
# The run passes only when the simulator ends cleanly and the bench
# prints its own pass line.
define check_bench
	@mkdir -p $(CHECKS)/sim
	@printf '%s\n' $(3) > $(CHECKS)/sim/$(1).f
	@echo "$(1): $(words $(3)) files in $(CHECKS)/sim/$(1).f"
	@set -o pipefail; $(call check_sim,$(CHECKS)/sim/$(1).f,$(2),$(4)) 2>&1 | tee $(CHECKS)/sim/$(1).log \
	  || { echo "$(1): FAIL, the simulation ended with an error, see $(CHECKS)/sim/$(1).log"; exit 1; }
	@grep -q '^$(2:_tb=): PASS$$' $(CHECKS)/sim/$(1).log || { echo "$(1): FAIL, no pass line in $(CHECKS)/sim/$(1).log"; exit 1; }
endef

# Four-state reset check, on the RTL and on netlists
# The netlist run takes each level's final netlist, or else its synthesized
# one. To see it fail, cut the core reset synchronizer in a copy:
#   make check-bad-inputs
#   make reset-xprop-netlist CHECK_RESET_TOP_NETLIST=build/checks/bad/jpe_top_reset_cut.v
CHECK_RESET_ENGINE_NETLIST ?= $(or $(call check_final,jpe_engine),build/jpe_engine/synth/jpe_engine.v)
CHECK_RESET_TOP_NETLIST ?= $(or $(call check_final,jpe_top),build/jpe_top/synth/jpe_top.v)

reset-xprop: reset-xprop-rtl reset-xprop-netlist

reset-xprop-rtl:
	$(call check_bench,reset_xprop_rtl,reset_xprop_tb,$(CHECK_RTL) checks/reset_xprop_tb.sv)

reset-xprop-netlist: $(CHECK_CELLS) $(CHECK_RESET_ENGINE_NETLIST) $(CHECK_RESET_TOP_NETLIST)
	@echo "reset-xprop-netlist: $(CHECK_RESET_TOP_NETLIST) with $(CHECK_RESET_ENGINE_NETLIST)"
	$(call check_bench,reset_xprop_netlist,reset_xprop_tb,rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_RESET_ENGINE_NETLIST) $(CHECK_RESET_TOP_NETLIST) checks/reset_xprop_tb.sv)

# Scan shift through every chain, engine alone and then the top
# To see it fail, swap two scan inputs in a copy of the engine netlist:
#   make check-bad-inputs
#   make scan-shift-engine CHECK_ENGINE_NETLIST=build/checks/bad/jpe_engine_scan_swap.v
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(CHECK_CELLS) $(CHECK_ENGINE_NETLIST) $(CHECKS)/scan/jpe_engine.hex
	@echo "scan-shift-engine: $(CHECK_ENGINE_NETLIST), chains of $(CHECK_ENGINE_CHAINS)"
	$(call check_bench,scan_shift_engine,scan_shift_engine_tb,rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_ENGINE_NETLIST) checks/scan_shift_engine_tb.sv,+chains=$(CHECKS)/scan/jpe_engine.hex)

scan-shift-top: $(CHECK_CELLS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECKS)/scan/jpe_top.hex
	@echo "scan-shift-top: $(CHECK_TOP_NETLIST) with $(CHECK_ENGINE_NETLIST), chains of $(CHECK_TOP_CHAINS)"
	$(call check_bench,scan_shift_top,scan_shift_top_tb,rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) checks/scan_shift_top_tb.sv,+chains=$(CHECKS)/scan/jpe_top.hex)

# March C- BIST on the netlists, engine alone and then the top through the TAP
# To see it fail, give the window macros a stuck bit:
#   make check-bad-inputs
#   make bist-engine CHECK_MACRO_MODELS="build/checks/bad/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv"
bist-gate: bist-engine bist-top

bist-engine: $(CHECK_CELLS) $(CHECK_ENGINE_NETLIST)
	@echo "bist-engine: $(CHECK_ENGINE_NETLIST)"
	$(call check_bench,bist_engine,bist_engine_tb,rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_ENGINE_NETLIST) checks/bist_engine_tb.sv)

bist-top: $(CHECK_CELLS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)
	@echo "bist-top: $(CHECK_TOP_NETLIST) with $(CHECK_ENGINE_NETLIST)"
	$(call check_bench,bist_top,bist_top_tb,rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) checks/bist_top_tb.sv)

# Flat timing of every mode at both corners
# To see it fail, tighten the core clock in a copy of the functional SDC:
#   make check-bad-inputs
#   make flat-timing CHECK_SDC_FOLDER=build/checks/bad/sdc CHECK_FLAT_MODES=func
CHECK_FLAT_MODES ?= func bist shift
CHECK_FLAT_CORNERS ?= ss ff
CHECK_SDC_FOLDER ?= constraints/top
CHECK_TIMING_ENV = LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
  ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF=$(CHECK_ENGINE_SPEF) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF)

flat-timing: $(CHECK_ENGINE_NETLIST) $(CHECK_ENGINE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF)
	@mkdir -p $(CHECKS)/flat
	@echo "flat-timing: $(CHECK_TOP_NETLIST) and $(CHECK_TOP_SPEF), engine $(CHECK_ENGINE_NETLIST) and $(CHECK_ENGINE_SPEF)"
	@failed=""; \
	for mode in $(CHECK_FLAT_MODES); do \
	  for corner in $(CHECK_FLAT_CORNERS); do \
	    log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	    env $(CHECK_TIMING_ENV) LEVEL=flat MODE=$$mode CORNER=$$corner SDC=$(CHECK_SDC_FOLDER)/$$mode.sdc \
	      REPORT=$(CHECKS)/flat/$${mode}_$$corner.rpt $(CHECK_PNR_RUN) checks/flat_timing.tcl > $$log 2>&1 \
	      || failed="$$failed $${mode}_$$corner"; \
	    grep -E '^(flat_setup|flat_timing|FIGURE)|rror' $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL:$$failed"; exit 1; fi; \
	basis=""; \
	case "$(CHECK_TOP_SPEF) $(CHECK_ENGINE_SPEF)" in *$(CHECKS)/*) basis=" placement estimates of wires,";; esac; \
	grep -q "NOTE clocks ideal" $(CHECKS)/flat/*.log && basis="$$basis ideal clocks"; \
	basis=$${basis%,}; \
	echo "flat-timing: PASS$${basis:+, an estimate only:$$basis}"

# Clock arrival at the port registers, engine alone and across the levels
# The engine alone is reported only, since its own sign-off judges it.
port-skew: $(CHECK_ENGINE_NETLIST) $(CHECK_ENGINE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF)
	@mkdir -p $(CHECKS)/port_skew
	@failed=""; \
	for corner in $(CHECK_FLAT_CORNERS); do \
	  log=$(CHECKS)/port_skew/engine_$$corner.log; \
	  env $(CHECK_TIMING_ENV) LEVEL=engine MODE=func CORNER=$$corner SDC=constraints/engine/func.sdc \
	    $(CHECK_PNR_RUN) checks/port_skew.tcl > $$log 2>&1 || failed="$$failed engine_$$corner"; \
	  grep -E '^(flat_setup|port_skew)|rror' $$log; \
	  log=$(CHECKS)/port_skew/flat_$$corner.log; \
	  env $(CHECK_TIMING_ENV) LEVEL=flat MODE=func CORNER=$$corner SDC=constraints/top/func.sdc \
	    $(CHECK_PNR_RUN) checks/port_skew.tcl > $$log 2>&1 || failed="$$failed flat_$$corner"; \
	  grep -E '^(flat_setup|port_skew)|rror' $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "port-skew: FAIL:$$failed"; exit 1; fi; \
	echo "port-skew: PASS"

# Floorplan, Vt, scan and size figures from the databases
# To see it fail, move half the engine's LVT cells to SLVT in a copy:
#   make check-bad-inputs
#   make design-figures CHECK_ENGINE_FIGURES_DB=build/checks/bad/jpe_engine_slvt.odb
CHECK_ENGINE_FLOORPLAN_DB ?= build/jpe_engine/1_floorplan.odb
CHECK_ENGINE_FIGURES_DB ?= $(call check_database,jpe_engine)
CHECK_TOP_FIGURES_DB ?= $(call check_database,jpe_top)

design-figures:
	@mkdir -p $(CHECKS)/figures $(CHECKS)/scan
	@rm -f $(CHECKS)/scan/jpe_engine.hex $(CHECKS)/scan/jpe_top.hex
	-tclsh checks/chain_table.tcl $(CHECK_ENGINE_CHAINS) $(CHECKS)/scan/jpe_engine.hex
	-tclsh checks/chain_table.tcl $(CHECK_TOP_CHAINS) $(CHECKS)/scan/jpe_top.hex
	@for entry in engine_floorplan:$(CHECK_ENGINE_FLOORPLAN_DB) engine:$(CHECK_ENGINE_FIGURES_DB) top:$(CHECK_TOP_FIGURES_DB); do \
	  name=$${entry%%:*}; database=$${entry#*:}; \
	  env DESIGN=$$database FIGURES=$(CHECKS)/figures/$$name.txt $(CHECK_PNR_RUN) checks/level_figures.tcl \
	    > $(CHECKS)/figures/$$name.log 2>&1 || { tail -5 $(CHECKS)/figures/$$name.log; exit 1; }; \
	  echo "design-figures: $$name from $$database"; \
	done
	tclsh checks/design_figures.tcl $(CHECKS)/figures $(CHECKS)/scan

# Static IR drop of both levels, added per rail
# To see it fail, read two reports whose VDD drops add to 2.5%:
#   make check-bad-inputs
#   make ir-sum CHECK_IR_REPORTS="build/checks/bad/ir/jpe_top/report.json build/checks/bad/ir/jpe_engine/report.json"
CHECK_IR_REPORTS ?= build/signoff/jpe_top/report.json build/signoff/jpe_engine/report.json

ir-sum:
	tclsh checks/ir_sum.tcl $(CHECK_IR_REPORTS)

# Write every deliberately bad input under build/checks/bad
check-bad-inputs: $(CHECK_ENGINE_NETLIST)
	tclsh checks/bad_inputs.tcl reset build/jpe_top/synth/jpe_top.v $(CHECKS)/bad/jpe_top_reset_cut.v
	tclsh checks/bad_inputs.tcl scan $(CHECK_ENGINE_NETLIST) $(CHECKS)/bad/jpe_engine_scan_swap.v $(CHECK_ENGINE_CHAINS)
	tclsh checks/bad_inputs.tcl memory rtl/models/fakeram_256x64.sv $(CHECKS)/bad/fakeram_256x64.sv
	tclsh checks/bad_inputs.tcl sdc constraints/top/func.sdc $(CHECKS)/bad/sdc/func.sdc
	tclsh checks/bad_inputs.tcl ir - $(CHECKS)/bad/ir/jpe_top/report.json
	tclsh checks/bad_inputs.tcl ir - $(CHECKS)/bad/ir/jpe_engine/report.json
	env DESIGN=$(call check_database,jpe_engine) OUTPUT=$(CHECKS)/bad/jpe_engine_slvt.odb \
	  $(CHECK_PNR_RUN) checks/bad_slvt.tcl

# Build and run the RTL-level testbenches in Verilator as well
# Its two states hide unknowns, so these runs show only that the benches
# run there. The netlist runs need the kit's table-based cell models,
# which Verilator does not read.
CHECK_VERILATOR_BENCHES := reset_xprop_tb bist_top_tb

own-checks-verilator:
	@for bench in $(CHECK_VERILATOR_BENCHES); do \
	  folder=$(CHECKS)/verilator/$$bench; \
	  echo "own-checks-verilator: building $$bench"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl -j 4 \
	    --top-module $$bench --Mdir $$folder $(CHECK_RTL) checks/$$bench.sv > $$folder.log 2>&1 \
	    || { tail -20 $$folder.log; exit 1; }; \
	  $$folder/V$$bench | tee $$folder.run.log; \
	  grep -q "^$${bench%_tb}: PASS$$" $$folder.run.log || { echo "own-checks-verilator: $$bench FAIL"; exit 1; }; \
	done

endif
