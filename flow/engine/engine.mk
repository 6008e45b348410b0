# Engine partition flow

ENGINE := jpe_engine
ENGINE_BUILD := build/$(ENGINE)
ENGINE_SYNTH_DIR := $(ENGINE_BUILD)/synth
ENGINE_NETLIST := $(ENGINE_SYNTH_DIR)/$(ENGINE).v

# The layout starts from release 1.1's netlist, and the ECO stages below
# bring it to the RTL
ENGINE_START_NETLIST := eco/start/$(ENGINE).v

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
ENGINE_LAYOUT_ENV := OUT=$(ENGINE_BUILD) NETLIST=$(ENGINE_START_NETLIST) SDC=$(ENGINE_SDC) \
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

.PHONY: engine engine-synth engine-floorplan engine-grid engine-scan engine-place engine-cts engine-groute \
  engine-route engine-final engine-gds engine-views engine-picture clean-engine

engine: engine-gds engine-views engine-eco-gds engine-eco-views

engine-synth:
	@$(STAGE) engine-synth $(ENGINE_BUILD) \
	  "tools/synth.tcl flow/common/asap7.mk $(ENGINE_SYNTH_SOURCES) $(ENGINE_SDC_ALL)" \
	  "$(ENGINE_NETLIST)" -- \
	  env $(ENGINE_SYNTH_ENV) $(SYNTH_RUN)

engine-floorplan:
	@$(STAGE) engine-floorplan $(ENGINE_BUILD) \
	  "flow/engine/floorplan.tcl flow/common/timing.tcl flow/common/constraints.tcl flow/common/summary.tcl $(ENGINE_START_NETLIST) $(ENGINE_SDC_ALL)" \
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
	  "flow/engine/place.tcl flow/engine/stitch.tcl flow/common/scan_swap.tcl flow/common/timing.tcl flow/common/constraints.tcl flow/common/summary.tcl $(ENGINE_BUILD)/3_scan.odb $(ENGINE_SDC_ALL)" \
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

# Functional ECO on the routed start
# The start is the layout above, built from the start netlist. The patch is
# derived from the synthesized RTL, committed under eco/, and applied to a
# copy of the start by the ECO stage, which writes the hand-off layout.
ENGINE_ECO := $(ENGINE_BUILD)/9_eco
ENGINE_ECO_VIEWS := $(ENGINE_BUILD)/eco_views
ENGINE_PATCH := eco/jpe_engine.patch
ENGINE_PATCH_LIBS := $(call asap7_logic,LVT,SS) $(call asap7_seq,LVT,SS) $(call asap7_logic,SLVT,SS) $(MACRO_LIBS)

.PHONY: engine-start-check engine-patch engine-patch-check engine-eco engine-eco-gds engine-eco-views engine-eco-picture engine-eco-paths

# Stop unless the start equals release 1.1's results
engine-start-check: engine-gds engine-views
	python3 eco/manifest.py check eco/start/jpe_engine.sha256 --root build

# Derive the patch again and compare it with the committed one
engine-patch: engine-synth engine-final
	@$(STAGE) engine-patch $(ENGINE_BUILD) \
	  "eco/derive_patch.py $(ENGINE_NETLIST) $(ENGINE_FINAL).v $(ENGINE_FINAL).def" \
	  "$(ENGINE_BUILD)/eco/jpe_engine.patch $(ENGINE_BUILD)/eco/jpe_engine_patch.tsv" -- \
	  sh -c 'mkdir -p $(ENGINE_BUILD)/eco && python3 eco/derive_patch.py --start $(ENGINE_FINAL).v \
	    --start-def $(ENGINE_FINAL).def --new $(ENGINE_NETLIST) --lib $(ENGINE_PATCH_LIBS) \
	    --out $(ENGINE_BUILD)/eco/jpe_engine.patch --report $(ENGINE_BUILD)/eco/jpe_engine_patch.tsv'

engine-patch-check: engine-patch
	@diff -u $(ENGINE_PATCH) $(ENGINE_BUILD)/eco/jpe_engine.patch \
	  || { echo "engine-patch-check: $(ENGINE_PATCH) differs from the patch derived from the RTL"; exit 1; }
	@echo "engine-patch-check: $(ENGINE_PATCH) equals the patch derived from the RTL"

engine-eco: engine-start-check engine-patch-check
	@$(STAGE) engine-eco $(ENGINE_BUILD) \
	  "flow/engine/eco.tcl $(ENGINE_PATCH) $(ENGINE_TIMING_SCRIPTS) flow/common/router_report.tcl $(ENGINE_FINAL).odb" \
	  "$(ENGINE_ECO)_route.odb" -- \
	  env $(ENGINE_LAYOUT_ENV) ECO_START=$(ENGINE_FINAL).odb ECO_PATCH=$(ENGINE_PATCH) $(PNR_RUN) flow/engine/eco.tcl
	@$(STAGE) engine-eco-final $(ENGINE_BUILD) \
	  "flow/engine/final.tcl $(ENGINE_TIMING_SCRIPTS) $(ENGINE_ECO)_route.odb" \
	  "$(ENGINE_ECO).odb $(ENGINE_ECO).def $(ENGINE_ECO).v $(ENGINE_ECO).spef" -- \
	  env $(ENGINE_LAYOUT_ENV) FINAL_STAGE=9_eco FINAL_ROUTED=$(ENGINE_ECO)_route.odb $(PNR_RUN) flow/engine/final.tcl

engine-eco-gds: engine-eco
	@$(STAGE) engine-eco-gds $(ENGINE_BUILD) \
	  "flow/common/gds.py $(ENGINE_ECO).def" \
	  "$(ENGINE_ECO).gds" -- \
	  python3 flow/common/gds.py --def $(ENGINE_ECO).def --top $(ENGINE) $(ENGINE_GDS_ARGS) \
	  --empty 'fakeram.*' --out $(ENGINE_ECO).gds

# Hand-off views of the ECO'd layout, one timing view a corner
engine-eco-views: engine-eco
	@$(STAGE) engine-eco-abstract $(ENGINE_BUILD) \
	  "flow/engine/abstract.tcl $(ENGINE_SDC_ALL) $(ENGINE_ECO).odb" \
	  "$(ENGINE_ECO_VIEWS)/jpe_engine.lef $(ENGINE_ECO_VIEWS)/jpe_engine_func.sdc $(ENGINE_ECO_VIEWS)/jpe_engine_scan.txt" -- \
	  env $(ENGINE_LAYOUT_ENV) VIEW_LAYOUT=$(ENGINE_ECO) VIEW_DIR=$(ENGINE_ECO_VIEWS) $(PNR_RUN) flow/engine/abstract.tcl
	@for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(LIBS_SS)";; tt) libs="$(ENGINE_LIBS_TT)";; ff) libs="$(LIBS_FF)";; esac; \
	  $(STAGE) engine-eco-view-$$corner $(ENGINE_BUILD) \
	    "flow/engine/views.tcl $(ENGINE_SDC_ALL) $(ENGINE_ECO).odb $(ENGINE_ECO).spef" \
	    "$(ENGINE_ECO_VIEWS)/jpe_engine_$$corner.lib $(ENGINE_ECO_VIEWS)/jpe_engine_$${corner}_clock.txt" -- \
	    env $(ENGINE_LAYOUT_ENV) VIEW_LAYOUT=$(ENGINE_ECO) VIEW_DIR=$(ENGINE_ECO_VIEWS) VIEW_CORNER=$$corner \
	    LIBS="$$libs" $(PNR_RUN) flow/engine/views.tcl || exit 1; \
	done
	@cp $(ENGINE_ECO).v $(ENGINE_ECO_VIEWS)/jpe_engine.v
	@cp $(ENGINE_ECO).spef $(ENGINE_ECO_VIEWS)/jpe_engine.spef
	@echo "engine-eco-views: views in $(ENGINE_ECO_VIEWS)"

# Placement picture with the ECO's new cells in red
engine-eco-picture: engine-eco
	@$(STAGE) engine-eco-picture $(ENGINE_BUILD) \
	  "flow/engine/eco_picture.py $(ENGINE_ECO).def $(ENGINE_PATCH)" \
	  "$(ENGINE_BUILD)/jpe_engine_eco.png" -- \
	  python3 flow/engine/eco_picture.py --def $(ENGINE_ECO).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --patch $(ENGINE_PATCH) --out $(ENGINE_BUILD)/jpe_engine_eco.png

# Slack of the changed endpoints before and after the ECO, setup at SS and
# hold at FF, one corner a session
ENGINE_ECO_PATHS := $(ENGINE_BUILD)/eco/paths
engine-eco-paths: engine-eco
	@mkdir -p $(ENGINE_ECO_PATHS)
	@for layout in 8_final 9_eco; do \
	  for corner in ss ff; do \
	    case $$corner in ss) libs="$(LIBS_SS)";; ff) libs="$(LIBS_FF)";; esac; \
	    env PATH_CORNER=$$corner LAYOUT=$(ENGINE_BUILD)/$$layout LIBS="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) \
	      SDC=$(ENGINE_SDC) PATCH=$(ENGINE_PATCH) REPORT=$(ENGINE_ECO_PATHS)/$${layout}_$$corner.txt \
	      $(PNR_RUN) flow/engine/eco_paths.tcl > $(ENGINE_ECO_PATHS)/$${layout}_$$corner.log 2>&1 \
	      || { tail -5 $(ENGINE_ECO_PATHS)/$${layout}_$$corner.log; exit 1; }; \
	  done; \
	done
	@paste $(ENGINE_ECO_PATHS)/8_final_ss.txt $(ENGINE_ECO_PATHS)/9_eco_ss.txt | awk -F'\t' 'NR > 1 { split($$1, a, " +"); split($$2, b, " +"); printf "%-48s start %8s  ECO %8s\n", a[1], a[2], b[2] }' > $(ENGINE_ECO_PATHS)/setup_ss.txt
	@paste $(ENGINE_ECO_PATHS)/8_final_ff.txt $(ENGINE_ECO_PATHS)/9_eco_ff.txt | awk -F'\t' 'NR > 1 { split($$1, a, " +"); split($$2, b, " +"); printf "%-48s start %8s  ECO %8s\n", a[1], a[2], b[2] }' > $(ENGINE_ECO_PATHS)/hold_ff.txt
	@echo "engine-eco-paths: setup at SS, start and ECO"; cat $(ENGINE_ECO_PATHS)/setup_ss.txt
	@echo "engine-eco-paths: hold at FF, start and ECO"; cat $(ENGINE_ECO_PATHS)/hold_ff.txt
