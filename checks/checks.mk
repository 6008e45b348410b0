# Project checks beside sign-off

# Read this file once, since the runs below call make again with it named
ifndef CHECK_MAKEFILE
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECK_MAKEFILE)

include tools/sim.mk

CHECKS := build/checks
CHECK_TARGETS := reset-xprop reset-reach reset-reach-bad scan-shift scan-shift-bad bist-gate bist-bad round-gate round-gate-bad flat-timing \
  design-figures ir-sum port-skew engine-input-slew mutant-proofs
CHECK_CI_TARGETS := design-figures reset-xprop-rtl reset-reach reset-reach-bad round-gate round-gate-bad

.PHONY: own-checks own-checks-ci own-checks-verilator check-bad-inputs $(CHECK_TARGETS) engine-input-slew-bad \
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

# Reach of the reset synchronizers' outputs, on the same netlists
# Their asynchronous fall may reach only the reset pipeline and the two
# stream port gates. The bad case feeds the core one into one more
# register.
CHECK_REACH := $(CHECKS)/reach
CHECK_REACH_ENV = LIBS="$(LIBS_SS)" ENGINE_NETLIST=$(CHECK_RESET_ENGINE_NETLIST)

reset-reach: $(CHECK_RESET_ENGINE_NETLIST) $(CHECK_RESET_TOP_NETLIST)
	@mkdir -p $(CHECK_REACH)
	@env $(CHECK_REACH_ENV) TOP_NETLIST=$(CHECK_RESET_TOP_NETLIST) \
	  $(CHECK_PNR_RUN) checks/reset_reach.tcl > $(CHECK_REACH)/reset_reach.log 2>&1; status=$$?; \
	  grep '^reset_reach' $(CHECK_REACH)/reset_reach.log; \
	  [ $$status -eq 0 ] && grep -qx 'reset_reach: PASS' $(CHECK_REACH)/reset_reach.log \
	  || { echo "reset-reach: FAIL, see $(CHECK_REACH)/reset_reach.log"; exit 1; }

reset-reach-bad: $(CHECK_RESET_ENGINE_NETLIST) $(CHECK_RESET_TOP_NETLIST)
	@mkdir -p $(CHECK_REACH)
	tclsh checks/bad_inputs.tcl reset_reach $(CHECK_RESET_TOP_NETLIST) $(CHECK_BAD)/jpe_top_reset_reach.v
	@env $(CHECK_REACH_ENV) TOP_NETLIST=$(CHECK_BAD)/jpe_top_reset_reach.v \
	  $(CHECK_PNR_RUN) checks/reset_reach.tcl > $(CHECK_REACH)/reset_reach_bad.log 2>&1; \
	  grep '^reset_reach' $(CHECK_REACH)/reset_reach_bad.log; \
	  grep -q '^reset_reach: u_core_reset_sync, stray endpoint, register u_reset_pipeline.stages\[1\]' $(CHECK_REACH)/reset_reach_bad.log \
	  && grep -qx 'reset_reach: FAIL, 1 endpoints wrong' $(CHECK_REACH)/reset_reach_bad.log \
	  || { echo "reset-reach-bad: FAIL, the check did not fail at the fed register, see $(CHECK_REACH)/reset_reach_bad.log"; exit 1; }
	@echo "reset-reach-bad: PASS, the check failed as expected at u_reset_pipeline.stages[1]"

# Scan shift and March C- BIST on the final routed netlists
# These runs are zero-delay with the kit's cell models, so they show the
# connections and the logic only, and timing rests on the sign-off timing
# checks. They read the hand-off netlists alone and fail where one is
# missing, and a run fails if its netlist changed while it ran.
CHECK_FINAL_ENGINE_NETLIST ?= $(call check_handoff,jpe_engine).v
CHECK_FINAL_TOP_NETLIST ?= $(call check_handoff,jpe_top).v
CHECK_ZERO_DELAY := zero-delay run with the kit's cell models, timing rests on the sign-off timing checks

.PHONY: scan-shift-bad scan-shift-bad-engine scan-shift-bad-top bist-bad bist-bad-engine bist-bad-top

# Record the inputs of a run: $(call check_inputs,RUN,FOLDER,FILES)
define check_inputs
	@mkdir -p $(2)
	@for file in $(3); do \
	  [ -f $$file ] || { echo "$(1): FAIL, no $$file"; exit 1; }; \
	done
	@stat -c '%n %Y %s' $(3) > $(2)/$(1).inputs
	@echo "$(1): $(CHECK_ZERO_DELAY)"
endef

# Run one testbench: $(call check_run,RUN,TOP,FOLDER,FILES,OPTIONS)
# The run passes only when the simulator ends cleanly, the bench prints
# its own pass line and no input changed under it.
define check_run
	@printf '%s\n' $(4) > $(3)/$(1).f
	@echo "$(1): $(words $(4)) files in $(3)/$(1).f"
	@set -o pipefail; start=$$(date +%s); \
	$(call check_sim,$(3)/$(1).f,$(2),$(5)) 2>&1 | tee $(3)/$(1).log; status=$$?; \
	echo "$(1): simulation wall time $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { echo "$(1): FAIL, the simulation ended with an error, see $(3)/$(1).log"; exit 1; }
	@stat -c '%n %Y %s' $$(cut -d' ' -f1 $(3)/$(1).inputs) | cmp -s - $(3)/$(1).inputs \
	  || { echo "$(1): FAIL, an input changed during the run, run it again"; exit 1; }
	@grep -q '^$(2:_tb=): PASS$$' $(3)/$(1).log || { echo "$(1): FAIL, no pass line in $(3)/$(1).log"; exit 1; }
endef

# Run one testbench on a bad input: $(call check_bad_run,RUN,TOP,FOLDER,FILES,OPTIONS,LINE)
# The case passes only when the bench fails with its own fail line and
# prints exactly the expected summary line, so that a crash or a failure
# elsewhere does not count.
define check_bad_run
	@printf '%s\n' $(4) > $(3)/$(1).f
	@echo "$(1): $(words $(4)) files in $(3)/$(1).f"
	@start=$$(date +%s); \
	$(call check_sim,$(3)/$(1).f,$(2),$(5)) > $(3)/$(1).log 2>&1; status=$$?; \
	echo "$(1): simulation wall time $$(( $$(date +%s) - start )) s, exit status $$status"; \
	grep -E '^$(2:_tb=): (failing|FAIL|run time)|wrong in' $(3)/$(1).log | head -n 20; \
	[ $$status -ne 0 ] || { echo "$(1): FAIL, the check passed on a bad input, see $(3)/$(1).log"; exit 1; }
	@stat -c '%n %Y %s' $$(cut -d' ' -f1 $(3)/$(1).inputs) | cmp -s - $(3)/$(1).inputs \
	  || { echo "$(1): FAIL, an input changed during the run, run it again"; exit 1; }
	@grep -q '^$(2:_tb=): FAIL, ' $(3)/$(1).log || { echo "$(1): FAIL, the bench did not report a failure, see $(3)/$(1).log"; exit 1; }
	@grep -qxF '$(strip $(6))' $(3)/$(1).log || { echo "$(1): FAIL, no line \"$(strip $(6))\" in $(3)/$(1).log"; exit 1; }
	@echo "$(1): PASS, the check failed as expected: $(strip $(6))"
endef

# Scan shift through every chain, engine alone and then the top
# The chain definitions that the layout writes are the input. Each chain
# is measured at scan_out, and every flop and lockup latch is probed in
# the netlist to check that it stands where its definition puts it.
CHECK_SCAN := $(CHECKS)/scan

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(CHECK_CELLS) $(CHECK_SCAN)/jpe_engine.hex
	$(call check_inputs,scan_shift_engine,$(CHECK_SCAN),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_ENGINE_CHAINS))
	@echo "scan-shift-engine: $(CHECK_FINAL_ENGINE_NETLIST), chains of $(CHECK_ENGINE_CHAINS)"
	tclsh checks/chain_probes.tcl $(CHECK_SCAN)/engine $(CHECK_ENGINE_CHAINS) $(CHECK_FINAL_ENGINE_NETLIST)
	$(call check_run,scan_shift_engine,scan_shift_engine_tb,$(CHECK_SCAN), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_FINAL_ENGINE_NETLIST) checks/scan_shift_engine_tb.sv, \
	  +incdir+checks +incdir+$(CHECK_SCAN)/engine +chains=$(CHECK_SCAN)/jpe_engine.hex +probes=$(CHECK_SCAN)/engine/scan_probes.txt)

scan-shift-top: $(CHECK_CELLS) $(CHECK_SCAN)/jpe_top.hex
	$(call check_inputs,scan_shift_top,$(CHECK_SCAN),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST) \
	  $(CHECK_ENGINE_CHAINS) $(CHECK_TOP_CHAINS))
	@echo "scan-shift-top: $(CHECK_FINAL_TOP_NETLIST) with $(CHECK_FINAL_ENGINE_NETLIST), chains of $(CHECK_TOP_CHAINS) and $(CHECK_ENGINE_CHAINS)"
	tclsh checks/chain_probes.tcl $(CHECK_SCAN)/top $(CHECK_TOP_CHAINS) $(CHECK_FINAL_TOP_NETLIST) \
	  $(CHECK_ENGINE_CHAINS) $(CHECK_FINAL_ENGINE_NETLIST)
	$(call check_run,scan_shift_top,scan_shift_top_tb,$(CHECK_SCAN), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST) \
	  checks/scan_shift_top_tb.sv, \
	  +incdir+checks +incdir+$(CHECK_SCAN)/top +chains=$(CHECK_SCAN)/jpe_top.hex +probes=$(CHECK_SCAN)/top/scan_probes.txt)

# March C- BIST, engine alone and then all 72 macros through the TAP
# The top bench runs tck at 50 MHz and clk at 714 ps, as in the BIST mode,
# reads MBIST_STATUS back for every macro and prints the run time.
CHECK_BIST := $(CHECKS)/bist

bist-gate: bist-engine bist-top

bist-engine: $(CHECK_CELLS)
	$(call check_inputs,bist_engine,$(CHECK_BIST),$(CHECK_FINAL_ENGINE_NETLIST))
	@echo "bist-engine: $(CHECK_FINAL_ENGINE_NETLIST)"
	$(call check_run,bist_engine,bist_engine_tb,$(CHECK_BIST), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_FINAL_ENGINE_NETLIST) checks/bist_engine_tb.sv)

bist-top: $(CHECK_CELLS)
	$(call check_inputs,bist_top,$(CHECK_BIST),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST))
	@echo "bist-top: $(CHECK_FINAL_TOP_NETLIST) with $(CHECK_FINAL_ENGINE_NETLIST)"
	$(call check_run,bist_top,bist_top_tb,$(CHECK_BIST), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST) \
	  checks/bist_top_tb.sv)
	@grep '^bist_top: run time [0-9]' $(CHECK_BIST)/bist_top.log \
	  || { echo "bist-top: FAIL, no run time in $(CHECK_BIST)/bist_top.log"; exit 1; }

# Bad cases, each a check that must fail at exactly the named place
# The bad inputs are copies of the final netlists and macro models that
# checks/bad_inputs.tcl writes at run time. The cases are:
#   engine chain 2, flops 700 and 701 swapped, which keeps the chain's
#   length and output, so only the probes can find it
#   top chain 13, the scan input of flop 100 tied low
#   engine alone, program macro (flag 8), bit 200 of word 40 stuck at 0
#   engine 5 of the top, window buffer 1 lane 2 (flag 6), bit 5 of word 17
#   stuck at 1
CHECK_BAD := $(CHECKS)/bad
CHECK_BAD_ENGINE_CHAIN := 2
CHECK_BAD_ENGINE_FLOP := 700
CHECK_BAD_TOP_CHAIN := 13
CHECK_BAD_TOP_FLOP := 100
CHECK_BAD_PROGRAM_MACRO := u_prog_mem.u_sram.u_macro
CHECK_BAD_WINDOW_MACRO := u_window.g_buffer[1].g_lane[2].u_sram.u_macro
CHECK_BAD_ENGINE := g_engine[5].u_engine

define check_bad_scan_engine
	tclsh checks/bad_inputs.tcl scan_swap $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_BAD)/jpe_engine_scan_swap.v \
	  $(CHECK_ENGINE_CHAINS) $(CHECK_BAD_ENGINE_CHAIN) $(CHECK_BAD_ENGINE_FLOP)
endef

define check_bad_scan_top
	tclsh checks/bad_inputs.tcl scan_cut $(CHECK_FINAL_TOP_NETLIST) $(CHECK_BAD)/jpe_top_scan_cut.v \
	  $(CHECK_TOP_CHAINS) $(CHECK_BAD_TOP_CHAIN) $(CHECK_BAD_TOP_FLOP)
endef

define check_bad_bist_engine
	tclsh checks/bad_inputs.tcl memory rtl/models/fakeram7_64x256.sv $(CHECK_BAD)/fakeram7_64x256_stuck.sv 40 200 0
	tclsh checks/bad_inputs.tcl macro $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_BAD)/jpe_engine_program_stuck.v \
	  '$(CHECK_BAD_PROGRAM_MACRO)' fakeram7_64x256
endef

define check_bad_bist_top
	tclsh checks/bad_inputs.tcl memory rtl/models/fakeram_256x64.sv $(CHECK_BAD)/fakeram_256x64_stuck.sv 17 5 1
	tclsh checks/bad_inputs.tcl macro $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_BAD)/jpe_engine_window_stuck.v \
	  '$(CHECK_BAD_WINDOW_MACRO)' fakeram_256x64 jpe_engine_stuck
	tclsh checks/bad_inputs.tcl engine $(CHECK_FINAL_TOP_NETLIST) $(CHECK_BAD)/jpe_top_engine_stuck.v \
	  '$(CHECK_BAD_ENGINE)' jpe_engine_stuck
endef

scan-shift-bad: scan-shift-bad-engine scan-shift-bad-top

scan-shift-bad-engine: $(CHECK_CELLS) $(CHECK_SCAN)/jpe_engine.hex
	$(call check_inputs,scan_shift_bad_engine,$(CHECK_BAD),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_ENGINE_CHAINS))
	$(check_bad_scan_engine)
	tclsh checks/chain_probes.tcl $(CHECK_BAD)/scan_engine $(CHECK_ENGINE_CHAINS) $(CHECK_BAD)/jpe_engine_scan_swap.v
	$(call check_bad_run,scan_shift_bad_engine,scan_shift_engine_tb,$(CHECK_BAD), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_BAD)/jpe_engine_scan_swap.v checks/scan_shift_engine_tb.sv, \
	  +incdir+checks +incdir+$(CHECK_BAD)/scan_engine +chains=$(CHECK_SCAN)/jpe_engine.hex \
	  +probes=$(CHECK_BAD)/scan_engine/scan_probes.txt, \
	  scan_shift_engine: failing chains $(CHECK_BAD_ENGINE_CHAIN))

scan-shift-bad-top: $(CHECK_CELLS) $(CHECK_SCAN)/jpe_top.hex
	$(call check_inputs,scan_shift_bad_top,$(CHECK_BAD),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST) \
	  $(CHECK_ENGINE_CHAINS) $(CHECK_TOP_CHAINS))
	$(check_bad_scan_top)
	tclsh checks/chain_probes.tcl $(CHECK_BAD)/scan_top $(CHECK_TOP_CHAINS) $(CHECK_BAD)/jpe_top_scan_cut.v \
	  $(CHECK_ENGINE_CHAINS) $(CHECK_FINAL_ENGINE_NETLIST)
	$(call check_bad_run,scan_shift_bad_top,scan_shift_top_tb,$(CHECK_BAD), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_BAD)/jpe_top_scan_cut.v \
	  checks/scan_shift_top_tb.sv, \
	  +incdir+checks +incdir+$(CHECK_BAD)/scan_top +chains=$(CHECK_SCAN)/jpe_top.hex \
	  +probes=$(CHECK_BAD)/scan_top/scan_probes.txt, \
	  scan_shift_top: failing chains $(CHECK_BAD_TOP_CHAIN))

bist-bad: bist-bad-engine bist-bad-top

bist-bad-engine: $(CHECK_CELLS)
	$(call check_inputs,bist_bad_engine,$(CHECK_BAD),$(CHECK_FINAL_ENGINE_NETLIST))
	$(check_bad_bist_engine)
	$(call check_bad_run,bist_bad_engine,bist_engine_tb,$(CHECK_BAD), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_BAD)/fakeram7_64x256_stuck.sv \
	  $(CHECK_BAD)/jpe_engine_program_stuck.v checks/bist_engine_tb.sv,, \
	  bist_engine: failing macros 8)

bist-bad-top: $(CHECK_CELLS)
	$(call check_inputs,bist_bad_top,$(CHECK_BAD),$(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_FINAL_TOP_NETLIST))
	$(check_bad_bist_top)
	$(call check_bad_run,bist_bad_top,bist_top_tb,$(CHECK_BAD), \
	  rtl/jpe_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_BAD)/fakeram_256x64_stuck.sv \
	  $(CHECK_FINAL_ENGINE_NETLIST) $(CHECK_BAD)/jpe_engine_window_stuck.v $(CHECK_BAD)/jpe_top_engine_stuck.v \
	  checks/bist_top_tb.sv,, \
	  bist_top: failing macros engine 5 macro 6)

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
# Spare cells are counted apart from the functional cells, and the size
# target takes the functional cells alone. To see the check fail, move
# half the engine's LVT cells to SLVT in a copy:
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

# Hold every engine input's slew at each corner a tenth under its limit,
# on the layout and extracted wires of the top's whole sign-off run. The top
# feeds the outer south-row engines over a middle-row engine, where no
# buffer can stand. Run after the top's whole sign-off run, or name
# another run's folder:
#   make engine-input-slew CHECK_SIGNOFF_TOP=build/so_slew
CHECK_SIGNOFF_TOP ?= build/signoff/jpe_top
CHECK_SLEW_SHARE ?= 0.9
check_slew_libs_SS = $(LIBS_SS) $(ENGINE_VIEW_SS)
check_slew_libs_TT = $(ENGINE_LIBS_TT) $(ENGINE_VIEW_TT)
check_slew_libs_FF = $(LIBS_FF) $(ENGINE_VIEW_FF)
check_slew_view_SS = $(ENGINE_VIEW_SS)
check_slew_view_TT = $(ENGINE_VIEW_TT)
check_slew_view_FF = $(ENGINE_VIEW_FF)

engine-input-slew:
	@mkdir -p $(CHECKS)/engine_input_slew
	@failed=""; \
	$(foreach corner,SS TT FF, \
	  log=$(CHECKS)/engine_input_slew/$(corner).log; \
	  env CORNER=$(corner) SHARE=$(CHECK_SLEW_SHARE) DEF=$(CHECK_SIGNOFF_TOP)/layout/final.def SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/$(corner).spef \
	    VIEW=$(check_slew_view_$(corner)) LIBS="$(check_slew_libs_$(corner))" LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" \
	    SDC=constraints/top/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHECK_PNR_RUN) checks/engine_input_slew.tcl > $$log 2>&1 || failed="$$failed $(corner)"; \
	  grep -E '^engine_input_slew|rror' $$log;) \
	if [ -n "$$failed" ]; then echo "engine-input-slew: FAIL:$$failed"; exit 1; fi

# Show that the slew check fails where the bar lies under the slews
engine-input-slew-bad:
	@if $(CHECK_MAKE) engine-input-slew CHECK_SLEW_SHARE=0.5 CHECKS=$(CHECKS)/bad; then \
	  echo "engine-input-slew-bad: the check passed at half the limit"; exit 1; \
	else \
	  echo "engine-input-slew-bad: the check fails at half the limit, as it must"; \
	fi

# Write every deliberately bad input under build/checks/bad
check-bad-inputs:
	tclsh checks/bad_inputs.tcl reset build/jpe_top/synth/jpe_top.v $(CHECKS)/bad/jpe_top_reset_cut.v
	$(check_bad_scan_engine)
	$(check_bad_scan_top)
	$(check_bad_bist_engine)
	$(check_bad_bist_top)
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
