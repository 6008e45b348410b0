# Tool set

# Installed tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Every run uses the same pinned thread count
THREADS := 8

# Synthesis runs its script from the project root, settings by environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout scripts are OpenROAD Tcl, one session a stage
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# Setup repair settings that the layout scripts take from a hook
PNR_SETUP_REPAIR := tools/hooks/repair_setup.tcl

# Simulator and equivalence check
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --threads $(THREADS)

# Fail early where a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(SIM) $(EQUIV) found"
