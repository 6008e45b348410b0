# Top level flow

TOP := jpe_top
TOP_BUILD := build/$(TOP)
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP).v
TOP_VIEWS := $(TOP_BUILD)/views

# Sources, with the engine as a black box and the kit's clock gate
TOP_RTL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_SOURCES := $(filter-out rtl/lib/clock_gate.sv,$(TOP_RTL)) flow/common/asap7_clock_gate.v
TOP_SDC := constraints/top/func.sdc
TOP_SDC_ALL := $(wildcard constraints/top/*.sdc)

# Engine abstract and timing views, from the engine's placed database
ENGINE_DB := $(ENGINE_BUILD)/4_place.odb
ENGINE_VIEW_LEF := $(TOP_VIEWS)/jpe_engine.lef
ENGINE_VIEW_SS := $(TOP_VIEWS)/jpe_engine_ss.lib
ENGINE_VIEW_TT := $(TOP_VIEWS)/jpe_engine_tt.lib
ENGINE_VIEW_FF := $(TOP_VIEWS)/jpe_engine_ff.lib
ENGINE_VIEW_LIBS_TT := $(call asap7_logic,LVT,TT) $(call asap7_seq,LVT,TT) $(call asap7_logic,SLVT,TT) $(MACRO_LIBS)
ENGINE_VIEW_ENV := OUT=$(TOP_BUILD) ENGINE_DB=$(ENGINE_DB) ENGINE_SDC=$(ENGINE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE="$(DONT_USE)"

# Settings passed to each stage
TOP_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_SYNTH_DIR) \
  SYNTH_SOURCES="$(TOP_SYNTH_SOURCES)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOX=jpe_engine \
  SYNTH_RESETS="rst_n hresetn trst_n" SYNTH_EFFORT=high \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" THREADS=$(THREADS)
TOP_LAYOUT_ENV := OUT=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) DONT_USE="$(DONT_USE)" \
  LIBS="$(LIBS_SS) $(ENGINE_VIEW_SS)" LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" PLATFORM_DIR=$(PLATFORM_DIR)

TOP_TARGETS := top top-synth top-engine-views top-floorplan top-pins top-grid top-place top-route-estimate \
  top-bumps top-check top-picture
.PHONY: $(TOP_TARGETS) clean-top

# Every top stage runs on four threads
$(TOP_TARGETS): private THREADS := 4

top: top-place

top-synth:
	@$(STAGE) top-synth $(TOP_BUILD) \
	  "tools/synth.tcl flow/common/asap7.mk $(TOP_SYNTH_SOURCES) $(TOP_SDC_ALL)" \
	  "$(TOP_NETLIST)" -- \
	  env $(TOP_SYNTH_ENV) $(SYNTH_RUN)

top-engine-views: engine-place
	@$(STAGE) top-engine-views-ss $(TOP_BUILD) \
	  "flow/top/engine_views.tcl $(ENGINE_DB) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_VIEW_SS) $(ENGINE_VIEW_LEF)" -- \
	  env $(ENGINE_VIEW_ENV) VIEW_CORNER=ss LIBS="$(LIBS_SS)" $(PNR_RUN) flow/top/engine_views.tcl
	@$(STAGE) top-engine-views-tt $(TOP_BUILD) \
	  "flow/top/engine_views.tcl $(ENGINE_DB) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_VIEW_TT)" -- \
	  env $(ENGINE_VIEW_ENV) VIEW_CORNER=tt LIBS="$(ENGINE_VIEW_LIBS_TT)" $(PNR_RUN) flow/top/engine_views.tcl
	@$(STAGE) top-engine-views-ff $(TOP_BUILD) \
	  "flow/top/engine_views.tcl $(ENGINE_DB) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_VIEW_FF)" -- \
	  env $(ENGINE_VIEW_ENV) VIEW_CORNER=ff LIBS="$(LIBS_FF)" $(PNR_RUN) flow/top/engine_views.tcl

top-floorplan: top-synth top-engine-views
	@$(STAGE) top-floorplan $(TOP_BUILD) \
	  "flow/top/floorplan.tcl flow/common/timing.tcl flow/common/constraints.tcl rtl/jpe_pkg.sv $(TOP_NETLIST) $(ENGINE_VIEW_LEF) $(ENGINE_VIEW_SS) $(TOP_SDC_ALL)" \
	  "$(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/geometry.tcl" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/floorplan.tcl

top-pins: top-floorplan
	@$(STAGE) top-pins $(TOP_BUILD) \
	  "flow/top/pins.tcl $(TOP_BUILD)/1_floorplan.odb" \
	  "$(TOP_BUILD)/2_pins.odb" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/pins.tcl

top-grid: top-pins
	@$(STAGE) top-grid $(TOP_BUILD) \
	  "flow/top/grid.tcl $(TOP_BUILD)/2_pins.odb" \
	  "$(TOP_BUILD)/3_grid.odb $(TOP_BUILD)/bumps.toml" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/grid.tcl

top-place: top-grid
	@$(STAGE) top-place $(TOP_BUILD) \
	  "flow/top/place.tcl flow/common/timing.tcl flow/common/constraints.tcl $(TOP_BUILD)/3_grid.odb $(TOP_SDC_ALL)" \
	  "$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/place.tcl

top-route-estimate: top-place
	@$(STAGE) top-route-estimate $(TOP_BUILD) \
	  "flow/top/route_estimate.tcl $(TOP_BUILD)/4_place.odb" \
	  "$(TOP_BUILD)/5_congestion.rpt" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/route_estimate.tcl

# Renew the committed feed points after the outline moves
top-bumps: top-grid
	cp $(TOP_BUILD)/bumps.toml signoff/jpe_top.bumps.toml

# Floorplan and scan targets on both levels.
# The engine's starting utilization is held on its floorplan database, and
# its chain length, from the placed engine, counts into every top chain.
top-check: top-place
	@env LEVEL=engine DESIGN=$(ENGINE_BUILD)/1_floorplan.odb $(PNR_RUN) flow/check/targets.tcl
	@set -o pipefail; env LEVEL=engine DESIGN=$(ENGINE_BUILD)/4_place.def LEFS="$(LEFS)" \
	  $(PNR_RUN) flow/check/targets.tcl | tee $(TOP_BUILD)/targets_engine.log
	@env LEVEL=top DESIGN=$(TOP_BUILD)/4_place.def LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" \
	  ENGINE_CHAIN=$$(sed -n 's/^PASS scan chain balance *[0-9]* to \([0-9]*\) flops.*/\1/p' $(TOP_BUILD)/targets_engine.log) \
	  $(PNR_RUN) flow/check/targets.tcl

top-picture: top-place
	@$(STAGE) top-picture $(TOP_BUILD) \
	  "flow/common/picture.tcl $(TOP_BUILD)/4_place.def" \
	  "$(TOP_BUILD)/jpe_top_placed.png" -- \
	  env QT_QPA_PLATFORM=offscreen LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" DEF=$(TOP_BUILD)/4_place.def \
	  IMAGE=$(TOP_BUILD)/jpe_top_placed.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

clean-top:
	rm -rf $(TOP_BUILD)
