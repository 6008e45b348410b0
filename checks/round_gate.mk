# DECIMAL64 rounding on the final engine netlist

ifndef ROUND_GATE_MAKEFILE
ROUND_GATE_MAKEFILE := $(lastword $(MAKEFILE_LIST))

.PHONY: round-gate round-gate-bad

# The top's RTL runs with every engine taken from the engine view, and the
# top-level testbench runs its directed test on the rounding cases in place
# of its usual list. Its own and search cases follow, as in every directed
# run. To run the same cases on the engine's RTL, name its sources:
#   make round-gate ROUND_GATE_ENGINE="$(echo rtl/engine/*.sv)"
ROUND_GATE := $(CHECKS)/round
ROUND_GATE_ENGINE ?= $(CHECK_FINAL_ENGINE_NETLIST)
ROUND_GATE_CASE_ROOT ?= tests/cases
ROUND_GATE_CASES ?= directed_round
ROUND_GATE_SOURCES := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
  $(sort $(wildcard rtl/top/*.sv))
round_gate_comma := ,
ROUND_GATE_CASE_FILES := $(foreach case,$(subst $(round_gate_comma), ,$(ROUND_GATE_CASES)), \
  $(addprefix $(ROUND_GATE_CASE_ROOT)/$(case)/,count.hex beats.hex rows.hex program.hex))
ROUND_GATE_PLUSARGS := +test=directed +cases=$(ROUND_GATE_CASES) +case_root=$(ROUND_GATE_CASE_ROOT)

# The bad engine is a copy of the final netlist with the D input of its
# round-up register tied low, so the rounding unit is never added.
# Synthesis keeps each register's polarity, so a low D holds the RTL
# register at 0. ROUND_GATE_BAD_SOURCE names another netlist to cut.
ROUND_GATE_BAD_SOURCE ?= $(CHECK_FINAL_ENGINE_NETLIST)
ROUND_GATE_BAD_REGISTER ?= u_extract_cast.stage3_round$$_DFF_P_
ROUND_GATE_BAD_NETLIST := $(ROUND_GATE)/jpe_engine_round_cut.v

# Run the bench on one engine view and judge its rows: $(call round_gate_run,RUN,ENGINE,OUTCOME)
define round_gate_run
	$(call check_inputs,$(1),$(ROUND_GATE),$(2) tb/jpe_tb.sv $(ROUND_GATE_CASE_FILES))
	@echo "$(1): engine $(2), cases $(ROUND_GATE_CASES) from $(ROUND_GATE_CASE_ROOT)"
	@rm -f $(ROUND_GATE)/$(1).status $(ROUND_GATE)/$(1).log
	@printf '%s\n' $(ROUND_GATE_SOURCES) $(2) tb/jpe_tb.sv > $(ROUND_GATE)/$(1).f
	@echo "$(1): $(words $(ROUND_GATE_SOURCES) $(2) tb/jpe_tb.sv) files in $(ROUND_GATE)/$(1).f"
	@start=$$(date +%s); \
	$(call check_sim,$(ROUND_GATE)/$(1).f,jpe_tb,$(ROUND_GATE_PLUSARGS)) 2>&1 | tee $(ROUND_GATE)/$(1).log \
	  | grep --line-buffered -E '\] (case|directed:|ERROR)|columns wrong$$|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	echo "$(1): simulation wall time $$(( $$(date +%s) - start )) s, exit status $$status"; \
	echo $$status > $(ROUND_GATE)/$(1).status
	@stat -c '%n %Y %s' $$(cut -d' ' -f1 $(ROUND_GATE)/$(1).inputs) | cmp -s - $(ROUND_GATE)/$(1).inputs \
	  || { echo "$(1): FAIL, an input changed during the run, run it again"; exit 1; }
	tclsh checks/round_rows.tcl $(1) $(3) $(ROUND_GATE)/$(1).log $$(cat $(ROUND_GATE)/$(1).status) \
	  $(ROUND_GATE_CASE_ROOT) $(ROUND_GATE_CASES)
endef

# Every rounding row must match on the engine's final netlist
round-gate: $(CHECK_CELLS)
	$(call round_gate_run,round_gate,$(ROUND_GATE_ENGINE),pass)

# The engine without its rounding must fail on the rounding rows, and only there
round-gate-bad: $(CHECK_CELLS)
	tclsh checks/tie_register.tcl $(ROUND_GATE_BAD_SOURCE) $(ROUND_GATE_BAD_NETLIST) '$(ROUND_GATE_BAD_REGISTER)' D
	$(call round_gate_run,round_gate_bad,$(ROUND_GATE_BAD_NETLIST),fail)

endif
