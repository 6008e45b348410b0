# Engine partition flow

ENGINE := jpe_engine
ENGINE_BUILD := build/$(ENGINE)
ENGINE_SYNTH_DIR := $(ENGINE_BUILD)/synth
ENGINE_NETLIST := $(ENGINE_SYNTH_DIR)/$(ENGINE).v

# Sources, with the clock gate model replaced by the kit's cell
ENGINE_RTL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SYNTH_SOURCES := $(filter-out rtl/lib/clock_gate.sv,$(ENGINE_RTL)) flow/common/asap7_clock_gate.v
ENGINE_SDC := constraints/engine/func.sdc
ENGINE_SDC_ALL := $(wildcard constraints/engine/*.sdc)

# The engine has no asynchronous reset, so every flop must have a scan twin
ENGINE_DONT_USE := $(DONT_USE) DFFASRHQN*

# Settings passed to each stage
ENGINE_SYNTH_ENV := SYNTH_TOP=$(ENGINE) SYNTH_OUT=$(ENGINE_SYNTH_DIR) \
  SYNTH_SOURCES="$(ENGINE_SYNTH_SOURCES)" SYNTH_SDC=$(ENGINE_SDC) SYNTH_RESETS=rst_n SYNTH_EFFORT=high \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" \
  SYNTH_DONT_USE="$(ENGINE_DONT_USE)" \
  SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" THREADS=$(THREADS)
ENGINE_LAYOUT_ENV := OUT=$(ENGINE_BUILD) NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC) \
  LIBS="$(LIBS_SS)" LEFS="$(LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  DONT_USE="$(LAYOUT_DONT_USE)"
STAGE := flow/common/stage.sh

.PHONY: engine engine-synth engine-floorplan engine-grid engine-scan engine-place engine-picture clean-engine

engine: engine-place

engine-synth:
	@$(STAGE) engine-synth $(ENGINE_BUILD) \
	  "tools/synth.tcl flow/common/asap7.mk $(ENGINE_SYNTH_SOURCES) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_NETLIST)" -- \
	  env $(ENGINE_SYNTH_ENV) $(SYNTH_RUN)

engine-floorplan: engine-synth
	@$(STAGE) engine-floorplan $(ENGINE_BUILD) \
	  "flow/engine/floorplan.tcl flow/common/timing.tcl flow/common/constraints.tcl $(ENGINE_NETLIST) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_BUILD)/1_floorplan.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/floorplan.tcl

engine-grid: engine-floorplan
	@$(STAGE) engine-grid $(ENGINE_BUILD) \
	  "flow/engine/grid.tcl $(ENGINE_BUILD)/1_floorplan.odb" \
	  "$(ENGINE_BUILD)/2_grid.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/grid.tcl

engine-scan: engine-grid
	@$(STAGE) engine-scan $(ENGINE_BUILD) \
	  "flow/engine/scan.tcl flow/common/scan_swap.tcl $(ENGINE_BUILD)/2_grid.odb" \
	  "$(ENGINE_BUILD)/3_scan.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/scan.tcl

engine-place: engine-scan
	@$(STAGE) engine-place $(ENGINE_BUILD) \
	  "flow/engine/place.tcl flow/engine/stitch.tcl flow/common/timing.tcl flow/common/constraints.tcl $(ENGINE_BUILD)/3_scan.odb $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_BUILD)/4_place.odb $(ENGINE_BUILD)/4_place.def" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/place.tcl

engine-picture: engine-place
	@$(STAGE) engine-picture $(ENGINE_BUILD) \
	  "flow/common/picture.tcl $(ENGINE_BUILD)/4_place.def" \
	  "$(ENGINE_BUILD)/jpe_engine_placed.png" -- \
	  env QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(ENGINE_BUILD)/4_place.def \
	  IMAGE=$(ENGINE_BUILD)/jpe_engine_placed.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

clean-engine:
	rm -rf $(ENGINE_BUILD)
