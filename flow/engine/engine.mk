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
  LIBS="$(LIBS_SS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LEFS="$(LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  DONT_USE="$(LAYOUT_DONT_USE)"
STAGE := flow/common/stage.sh

# Scripts that every stage after placement reads
ENGINE_TIMING_SCRIPTS := flow/common/corners.tcl flow/common/constraints.tcl flow/common/summary.tcl $(ENGINE_SDC_ALL)

# Hand-off views, one timing view a corner
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_LIBS_TT := $(call asap7_logic,LVT,TT) $(call asap7_seq,LVT,TT) $(call asap7_logic,SLVT,TT) $(MACRO_LIBS)
ENGINE_FINAL := $(ENGINE_BUILD)/8_final
ENGINE_GDS_ARGS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) \
  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: engine engine-synth engine-floorplan engine-grid engine-scan engine-spares engine-place engine-cts engine-groute \
  engine-route engine-final engine-gds engine-views engine-picture engine-spare-picture clean-engine

engine: engine-gds engine-views

engine-synth:
	@$(STAGE) engine-synth $(ENGINE_BUILD) \
	  "tools/synth.tcl flow/common/asap7.mk $(ENGINE_SYNTH_SOURCES) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_NETLIST)" -- \
	  env $(ENGINE_SYNTH_ENV) $(SYNTH_RUN)

engine-floorplan: engine-synth
	@$(STAGE) engine-floorplan $(ENGINE_BUILD) \
	  "flow/engine/floorplan.tcl flow/engine/pins.txt flow/common/timing.tcl flow/common/constraints.tcl flow/common/summary.tcl $(ENGINE_NETLIST) $(ENGINE_SDC_ALL)" \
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

# Spare groups, placed and fixed ahead of the placer
SPARE_SHARE := 0.018
SPARE_REACH := 25
engine-spares: engine-scan
	@$(STAGE) engine-spares $(ENGINE_BUILD) \
	  "flow/common/spares.tcl flow/common/spare_plan.py $(ENGINE_BUILD)/3_scan.odb" \
	  "$(ENGINE_BUILD)/3_spares.odb $(ENGINE_BUILD)/spares/plan.tsv" -- \
	  env $(ENGINE_LAYOUT_ENV) SPARE_FROM=$(ENGINE_BUILD)/3_scan.odb SPARE_TO=$(ENGINE_BUILD)/3_spares.odb \
	  SPARE_SHARE=$(SPARE_SHARE) SPARE_REACH=$(SPARE_REACH) $(PNR_RUN) flow/common/spares.tcl

engine-place: engine-spares
	@$(STAGE) engine-place $(ENGINE_BUILD) \
	  "flow/engine/place.tcl flow/engine/stitch.tcl flow/common/scan_swap.tcl flow/common/timing.tcl flow/common/constraints.tcl flow/common/summary.tcl $(ENGINE_BUILD)/3_spares.odb $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_BUILD)/4_place.odb $(ENGINE_BUILD)/4_place.def" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/place.tcl

engine-cts: engine-place
	@$(STAGE) engine-cts $(ENGINE_BUILD) \
	  "flow/engine/cts.tcl $(ENGINE_TIMING_SCRIPTS) $(ENGINE_BUILD)/4_place.odb" \
	  "$(ENGINE_BUILD)/5_cts.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/cts.tcl

engine-groute: engine-cts
	@$(STAGE) engine-groute $(ENGINE_BUILD) \
	  "flow/engine/groute.tcl $(ENGINE_TIMING_SCRIPTS) $(ENGINE_BUILD)/5_cts.odb" \
	  "$(ENGINE_BUILD)/6_groute.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/groute.tcl

engine-route: engine-groute
	@$(STAGE) engine-route $(ENGINE_BUILD) \
	  "flow/engine/route.tcl flow/common/router_report.tcl $(ENGINE_TIMING_SCRIPTS) $(ENGINE_BUILD)/6_groute.odb" \
	  "$(ENGINE_BUILD)/7_route.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/route.tcl

engine-final: engine-route
	@$(STAGE) engine-final $(ENGINE_BUILD) \
	  "flow/engine/final.tcl $(ENGINE_TIMING_SCRIPTS) $(ENGINE_BUILD)/7_route.odb" \
	  "$(ENGINE_FINAL).odb $(ENGINE_FINAL).def $(ENGINE_FINAL).v $(ENGINE_FINAL).spef" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/final.tcl

# The kit has no layout for the fakeram macros, so they stay black boxes
engine-gds: engine-final
	@$(STAGE) engine-gds $(ENGINE_BUILD) \
	  "flow/common/gds.py $(ENGINE_FINAL).def" \
	  "$(ENGINE_FINAL).gds" -- \
	  python3 flow/common/gds.py --def $(ENGINE_FINAL).def --top $(ENGINE) $(ENGINE_GDS_ARGS) \
	  --empty 'fakeram.*' --out $(ENGINE_FINAL).gds

engine-views: engine-final
	@$(STAGE) engine-abstract $(ENGINE_BUILD) \
	  "flow/engine/abstract.tcl $(ENGINE_SDC_ALL) $(ENGINE_FINAL).odb" \
	  "$(ENGINE_VIEWS)/jpe_engine.lef $(ENGINE_VIEWS)/jpe_engine_func.sdc $(ENGINE_VIEWS)/jpe_engine_scan.txt" -- \
	  env $(ENGINE_LAYOUT_ENV) $(PNR_RUN) flow/engine/abstract.tcl
	@$(STAGE) engine-view-ss $(ENGINE_BUILD) \
	  "flow/engine/views.tcl $(ENGINE_SDC_ALL) $(ENGINE_FINAL).odb $(ENGINE_FINAL).spef" \
	  "$(ENGINE_VIEWS)/jpe_engine_ss.lib $(ENGINE_VIEWS)/jpe_engine_ss_clock.txt" -- \
	  env $(ENGINE_LAYOUT_ENV) VIEW_CORNER=ss LIBS="$(LIBS_SS)" $(PNR_RUN) flow/engine/views.tcl
	@$(STAGE) engine-view-tt $(ENGINE_BUILD) \
	  "flow/engine/views.tcl $(ENGINE_SDC_ALL) $(ENGINE_FINAL).odb $(ENGINE_FINAL).spef" \
	  "$(ENGINE_VIEWS)/jpe_engine_tt.lib $(ENGINE_VIEWS)/jpe_engine_tt_clock.txt" -- \
	  env $(ENGINE_LAYOUT_ENV) VIEW_CORNER=tt LIBS="$(ENGINE_LIBS_TT)" $(PNR_RUN) flow/engine/views.tcl
	@$(STAGE) engine-view-ff $(ENGINE_BUILD) \
	  "flow/engine/views.tcl $(ENGINE_SDC_ALL) $(ENGINE_FINAL).odb $(ENGINE_FINAL).spef" \
	  "$(ENGINE_VIEWS)/jpe_engine_ff.lib $(ENGINE_VIEWS)/jpe_engine_ff_clock.txt" -- \
	  env $(ENGINE_LAYOUT_ENV) VIEW_CORNER=ff LIBS="$(LIBS_FF)" $(PNR_RUN) flow/engine/views.tcl
	@cp $(ENGINE_FINAL).v $(ENGINE_VIEWS)/jpe_engine.v
	@cp $(ENGINE_FINAL).spef $(ENGINE_VIEWS)/jpe_engine.spef
	@echo "engine-views: views in $(ENGINE_VIEWS)"

engine-picture: engine-final
	@$(STAGE) engine-picture $(ENGINE_BUILD) \
	  "flow/common/picture.tcl $(ENGINE_FINAL).def" \
	  "$(ENGINE_BUILD)/jpe_engine_final.png" -- \
	  env QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(ENGINE_FINAL).def \
	  IMAGE=$(ENGINE_BUILD)/jpe_engine_final.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

clean-engine:
	rm -rf $(ENGINE_BUILD)

# Placement picture with the spare groups in red
engine-spare-picture: engine-final
	@$(STAGE) engine-spare-picture $(ENGINE_BUILD) \
	  "flow/common/placement_picture.py $(ENGINE_FINAL).def" \
	  "$(ENGINE_BUILD)/jpe_engine_spares.png" -- \
	  python3 flow/common/placement_picture.py --def $(ENGINE_FINAL).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --prefix spare_ --out $(ENGINE_BUILD)/jpe_engine_spares.png

