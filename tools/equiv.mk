# Equivalence check

EQUIV_BUILD := build/equiv
EQUIV_RUN := tools/equiv.sh

# Four threads, 8 GB and eight minutes of search keep each level near ten
# minutes while routing runs share the machine
EQUIV_ENV := THREADS=4 MEMORY_GB=8 WALL_S=480 LIBS="$(LIBS_SS)" TIE_LOW="$(TIE_LOW)"

.PHONY: equiv equiv-clock-gate equiv-clock-mux equiv-engine equiv-top

# Run the levels one after the other, even under make -j
.NOTPARALLEL: equiv
equiv: equiv-engine equiv-top

# Prove the latch model of the clock gate against the kit's gate, which
# synthesis and both level references read in its place. The control rule
# is off because the kit's gate has no partner register in the model.
equiv-clock-gate:
	@env $(EQUIV_ENV) LEVEL=clock_gate TOP=clock_gate CLOCKS=clk CONTROL_RULE=off \
	  REFERENCE="rtl/lib/clock_gate.sv" NETLIST=flow/common/asap7_clock_gate.v \
	  $(EQUIV_RUN) $(EQUIV_BUILD)/clock_gate

# Prove the cells of the clock multiplexer, which the top's synthesis and
# reference read in place of the behavioural multiplexer, against it
equiv-clock-mux:
	@env $(EQUIV_ENV) LEVEL=clock_mux TOP=clock_mux CLOCKS=clk0 CONTROL_RULE=off \
	  REFERENCE="rtl/lib/clock_mux.sv" NETLIST=flow/common/asap7_clock_mux.v \
	  $(EQUIV_RUN) $(EQUIV_BUILD)/clock_mux

# Prove the last netlist that each level's flow wrote against its RTL.
# Run the flow first; the check takes whatever database it left.
equiv-engine: equiv-clock-gate
	@env $(EQUIV_ENV) LEVEL=engine TOP=$(ENGINE) CLOCKS=clk \
	  REFERENCE="$(ENGINE_SYNTH_SOURCES)" DATABASES=$(ENGINE_BUILD) STAGES=$(ENGINE_SYNTH_DIR)/stages \
	  $(EQUIV_RUN) $(EQUIV_BUILD)/engine

# The control rule is off at the top because it runs on one clock only, so
# glitches and clock crossings are left to the crossing check. The
# reference takes the revision field's RTL model, so that the version that
# the tie cells give is proved against the RTL's value.
equiv-top: equiv-clock-gate equiv-clock-mux
	@env $(EQUIV_ENV) LEVEL=top TOP=$(TOP) CLOCKS="clk hclk tck scan_clk" CONTROL_RULE=off BLACKBOX=$(ENGINE) \
	  REFERENCE="$(filter-out flow/common/asap7_revision.v,$(TOP_SYNTH_SOURCES)) rtl/lib/revision.sv" \
	  DATABASES=$(TOP_BUILD) STAGES=$(TOP_SYNTH_DIR)/stages \
	  $(EQUIV_RUN) $(EQUIV_BUILD)/top
