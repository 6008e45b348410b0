# Top level flow

TOP := jpe_top
TOP_BUILD := build/$(TOP)
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP).v
TOP_VIEWS := $(TOP_BUILD)/views

# Sources, with the engine as a black box and the kit's clock gate
TOP_RTL := rtl/jpe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_SOURCES := $(filter-out rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/revision.sv,$(TOP_RTL)) \
  flow/common/asap7_clock_gate.v flow/common/asap7_clock_mux.v flow/common/asap7_revision.v
TOP_SDC := constraints/top/func.sdc
TOP_SDC_ALL := $(wildcard constraints/top/*.sdc)

# Engine abstract, timing views and chain definition, from the engine's
# final layout
ENGINE_VIEW_LEF := $(TOP_VIEWS)/jpe_engine.lef
ENGINE_VIEW_SS := $(TOP_VIEWS)/jpe_engine_ss.lib
ENGINE_VIEW_TT := $(TOP_VIEWS)/jpe_engine_tt.lib
ENGINE_VIEW_FF := $(TOP_VIEWS)/jpe_engine_ff.lib
ENGINE_CHAINS := $(TOP_VIEWS)/jpe_engine_scan.txt
ENGINE_CLOCK := $(TOP_VIEWS)/jpe_engine_ss_clock.txt
ENGINE_GDS := $(ENGINE_FINAL).gds
TOP_GDS_ARGS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) $(ENGINE_VIEW_LEF) \
  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(ENGINE_GDS)

# Settings passed to each stage
TOP_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_SYNTH_DIR) \
  SYNTH_SOURCES="$(TOP_SYNTH_SOURCES)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOX=jpe_engine \
  SYNTH_RESETS="rst_n hresetn trst_n" SYNTH_EFFORT=high \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" THREADS=$(THREADS)
TOP_LAYOUT_ENV := OUT=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) DONT_USE="$(LAYOUT_DONT_USE)" \
  LIBS="$(LIBS_SS) $(ENGINE_VIEW_SS)" LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
  LIBS_SS="$(LIBS_SS) $(ENGINE_VIEW_SS)" LIBS_FF="$(LIBS_FF) $(ENGINE_VIEW_FF)" ENGINE_CHAINS=$(ENGINE_CHAINS) \
  ENGINE_CLOCK=$(ENGINE_CLOCK) TEST_SDC=constraints/top/shift.sdc

# Target density of global placement
TOP_PLACE_DENSITY ?= 0.55

# Inputs that every timed stage reads
TOP_TIMING_INPUTS := flow/common/timing.tcl flow/common/corners.tcl flow/common/constraints.tcl \
  flow/common/summary.tcl flow/top/test_mode.tcl $(TOP_SDC_ALL) $(ENGINE_VIEW_SS) $(ENGINE_VIEW_FF)

TOP_TARGETS := top top-synth top-engine-views top-floorplan top-pins top-grid top-scan top-spares top-place \
  top-route-estimate top-cts top-groute top-route top-final top-flat-reference top-eco top-bumps top-check top-picture \
  top-spare-picture
.PHONY: $(TOP_TARGETS) clean-top

# Every top stage runs on eight threads
$(TOP_TARGETS): private THREADS := 8

top: top-eco

top-synth:
	@$(STAGE) top-synth $(TOP_BUILD) \
	  "tools/synth.tcl flow/common/asap7.mk $(TOP_SYNTH_SOURCES) $(TOP_SDC_ALL)" \
	  "$(TOP_NETLIST)" -- \
	  env $(TOP_SYNTH_ENV) $(SYNTH_RUN)

top-engine-views: engine-views
	@$(STAGE) top-engine-views $(TOP_BUILD) \
	  "$(ENGINE_VIEWS)/jpe_engine.lef $(ENGINE_VIEWS)/jpe_engine_ss.lib $(ENGINE_VIEWS)/jpe_engine_tt.lib \
	   $(ENGINE_VIEWS)/jpe_engine_ff.lib $(ENGINE_VIEWS)/jpe_engine_scan.txt $(ENGINE_VIEWS)/jpe_engine_ss_clock.txt" \
	  "$(ENGINE_VIEW_LEF) $(ENGINE_VIEW_SS) $(ENGINE_VIEW_TT) $(ENGINE_VIEW_FF) $(ENGINE_CHAINS) $(ENGINE_CLOCK)" -- \
	  sh -c 'mkdir -p $(TOP_VIEWS) && cp $(ENGINE_VIEWS)/jpe_engine.lef $(ENGINE_VIEWS)/jpe_engine_ss.lib \
	    $(ENGINE_VIEWS)/jpe_engine_tt.lib $(ENGINE_VIEWS)/jpe_engine_ff.lib $(ENGINE_VIEWS)/jpe_engine_scan.txt \
	    $(ENGINE_VIEWS)/jpe_engine_ss_clock.txt $(TOP_VIEWS)'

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

top-scan: top-grid
	@$(STAGE) top-scan $(TOP_BUILD) \
	  "flow/top/scan.tcl flow/top/clock_domain.tcl flow/common/scan_swap.tcl $(TOP_BUILD)/3_grid.odb" \
	  "$(TOP_BUILD)/3_scan.odb" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/scan.tcl

# Spare groups and the revision cells, placed and fixed ahead of the placer
top-spares: top-scan
	@$(STAGE) top-spares $(TOP_BUILD) \
	  "flow/common/spares.tcl flow/common/spare_plan.py $(TOP_BUILD)/3_scan.odb" \
	  "$(TOP_BUILD)/3_spares.odb $(TOP_BUILD)/spares/plan.tsv" -- \
	  env $(TOP_LAYOUT_ENV) SPARE_FROM=$(TOP_BUILD)/3_scan.odb SPARE_TO=$(TOP_BUILD)/3_spares.odb \
	  SPARE_SHARE=$(SPARE_SHARE) SPARE_REACH=$(SPARE_REACH) $(PNR_RUN) flow/common/spares.tcl

top-place: top-spares
	@$(STAGE) top-place $(TOP_BUILD) \
	  "flow/top/place.tcl flow/top/stitch.tcl flow/top/clock_domain.tcl flow/common/scan_trace.tcl flow/common/scan_swap.tcl \
	   $(TOP_TIMING_INPUTS) $(ENGINE_CHAINS) $(TOP_BUILD)/3_spares.odb" \
	  "$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def $(TOP_BUILD)/jpe_top_scan_chains.txt" -- \
	  env $(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) $(PNR_RUN) flow/top/place.tcl

# Judge the placement's routability with a global route and its map
top-route-estimate: top-place
	@$(STAGE) top-route-estimate $(TOP_BUILD) \
	  "flow/top/route_estimate.tcl flow/top/congestion.tcl flow/common/heat_map.py $(TOP_BUILD)/4_place.odb" \
	  "$(TOP_BUILD)/4_congestion.rpt $(TOP_BUILD)/jpe_top_congestion_placed.png" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/route_estimate.tcl

top-cts: top-place
	@$(STAGE) top-cts $(TOP_BUILD) \
	  "flow/top/cts.tcl $(TOP_TIMING_INPUTS) $(ENGINE_CLOCK) $(TOP_BUILD)/4_place.odb" \
	  "$(TOP_BUILD)/5_cts.odb" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/cts.tcl

top-groute: top-cts
	@$(STAGE) top-groute $(TOP_BUILD) \
	  "flow/top/groute.tcl flow/top/congestion.tcl flow/common/heat_map.py $(PNR_SETUP_REPAIR) $(TOP_TIMING_INPUTS) $(TOP_BUILD)/5_cts.odb" \
	  "$(TOP_BUILD)/6_1_groute.odb $(TOP_BUILD)/jpe_top_congestion.png" -- \
	  env $(TOP_LAYOUT_ENV) SETUP_REPAIR=$(PNR_SETUP_REPAIR) $(PNR_RUN) flow/top/groute.tcl

top-route: top-groute
	@$(STAGE) top-route $(TOP_BUILD) \
	  "flow/top/route.tcl flow/common/router_report.tcl $(TOP_TIMING_INPUTS) $(TOP_BUILD)/6_1_groute.odb" \
	  "$(TOP_BUILD)/6_2_route.odb" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/route.tcl

top-final: top-route engine-gds
	@$(STAGE) top-final $(TOP_BUILD) \
	  "flow/top/final.tcl flow/common/scan_trace.tcl flow/common/scan_wire.tcl $(TOP_TIMING_INPUTS) $(TOP_BUILD)/6_2_route.odb" \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v" -- \
	  env $(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/final.tcl
	@$(STAGE) top-gds $(TOP_BUILD) \
	  "flow/common/gds.py $(TOP_BUILD)/6_final.def $(ENGINE_GDS) $(ENGINE_VIEW_LEF)" \
	  "$(TOP_BUILD)/6_final.gds" -- \
	  python3 flow/common/gds.py --def $(TOP_BUILD)/6_final.def --top $(TOP) $(TOP_GDS_ARGS) \
	  --empty 'fakeram.*' --blocks $(ENGINE) --out $(TOP_BUILD)/6_final.gds

# Write the flat check's core clock arrival at the ports, for the port
# budgets of the ECO stage
FLAT_REFERENCE := $(TOP_BUILD)/flat_port_arrival.txt
top-flat-reference:
	@$(STAGE) top-flat-reference $(TOP_BUILD) "flow/top/flat_reference.tcl" "$(FLAT_REFERENCE)" -- \
	  tclsh flow/top/flat_reference.tcl $(FLAT_REFERENCE)

# Repair the last setup misses on the routed layout, in two rounds.
# The second round times the first round's own extraction, so that it
# sees the wires of the cells that the first one changed.
top-eco: top-final top-flat-reference
	@$(STAGE) top-eco-1 $(TOP_BUILD) \
	  "flow/top/eco.tcl flow/common/scan_wire.tcl flow/common/router_report.tcl $(PNR_SETUP_REPAIR) $(TOP_TIMING_INPUTS) $(FLAT_REFERENCE) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef" \
	  "$(TOP_BUILD)/7_eco_1.odb $(TOP_BUILD)/7_eco_1_ss.spef $(TOP_BUILD)/7_eco_1_ff.spef" -- \
	  env $(TOP_LAYOUT_ENV) SETUP_REPAIR=$(PNR_SETUP_REPAIR) ECO_FROM=6_final ECO_TO=7_eco_1 FLAT_REFERENCE=$(FLAT_REFERENCE) \
	  ECO_SPEF_SS=$(TOP_BUILD)/6_final.spef ECO_SPEF_FF=$(TOP_BUILD)/6_final.spef $(PNR_RUN) flow/top/eco.tcl
	@$(STAGE) top-eco-2 $(TOP_BUILD) \
	  "flow/top/eco.tcl flow/common/scan_wire.tcl flow/common/router_report.tcl $(PNR_SETUP_REPAIR) $(TOP_TIMING_INPUTS) $(FLAT_REFERENCE) $(TOP_BUILD)/7_eco_1.odb $(TOP_BUILD)/7_eco_1_ss.spef $(TOP_BUILD)/7_eco_1_ff.spef" \
	  "$(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco_ss.spef \
	   $(TOP_BUILD)/7_eco_ff.spef $(TOP_BUILD)/7_eco_summary.txt" -- \
	  env $(TOP_LAYOUT_ENV) SETUP_REPAIR=$(PNR_SETUP_REPAIR) ECO_FROM=7_eco_1 ECO_TO=7_eco FLAT_REFERENCE=$(FLAT_REFERENCE) \
	  ECO_SPEF_SS=$(TOP_BUILD)/7_eco_1_ss.spef ECO_SPEF_FF=$(TOP_BUILD)/7_eco_1_ff.spef $(PNR_RUN) flow/top/eco.tcl
	@$(STAGE) top-eco-gds $(TOP_BUILD) \
	  "flow/common/gds.py $(TOP_BUILD)/7_eco.def $(ENGINE_GDS) $(ENGINE_VIEW_LEF)" \
	  "$(TOP_BUILD)/7_eco.gds" -- \
	  python3 flow/common/gds.py --def $(TOP_BUILD)/7_eco.def --top $(TOP) $(TOP_GDS_ARGS) \
	  --empty 'fakeram.*' --blocks $(ENGINE) --out $(TOP_BUILD)/7_eco.gds

# Renew the committed feed points after the outline moves
top-bumps: top-grid
	cp $(TOP_BUILD)/bumps.toml signoff/jpe_top.bumps.toml

# Floorplan and scan targets on both levels.
# The engine's starting utilization is held on its floorplan database, and
# each engine's chains count into the top chains with their traced lengths.
top-check: top-place
	@env LEVEL=engine DESIGN=$(ENGINE_BUILD)/1_floorplan.odb SCAN_STAGE=before $(PNR_RUN) flow/check/targets.tcl
	@env LEVEL=engine DESIGN=$(ENGINE_BUILD)/4_place.def LEFS="$(LEFS)" $(PNR_RUN) flow/check/targets.tcl
	@env LEVEL=top DESIGN=$(TOP_BUILD)/4_place.def LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" ENGINE_CHAINS=$(ENGINE_CHAINS) \
	  $(PNR_RUN) flow/check/targets.tcl
	@$(MAKE) --no-print-directory spare-check spare-check-bad

# Spare reach and area on each placed level, and the same check on a copy
# of the placed engine whose spare flops are renamed, which must fail
SPARE_CHECK_BAD := build/checks/spares_bad
.PHONY: spare-check spare-check-bad
spare-check:
	@env LEVEL=engine DESIGN=$(ENGINE_BUILD)/4_place.def LEFS="$(LEFS)" SPARE_REACH=$(SPARE_REACH) \
	  $(PNR_RUN) flow/check/spares.tcl
	@env LEVEL=top DESIGN=$(TOP_BUILD)/4_place.def LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" SPARE_REACH=$(SPARE_REACH) \
	  $(PNR_RUN) flow/check/spares.tcl

spare-check-bad:
	@mkdir -p $(SPARE_CHECK_BAD)
	@sed 's/spare_g\([0-9]*\)_flop_/kept_g\1_flop_/g' $(ENGINE_BUILD)/4_place.def > $(SPARE_CHECK_BAD)/4_place.def
	@if env LEVEL=engine DESIGN=$(SPARE_CHECK_BAD)/4_place.def LEFS="$(LEFS)" SPARE_REACH=$(SPARE_REACH) \
	  $(PNR_RUN) flow/check/spares.tcl > $(SPARE_CHECK_BAD)/spares.log 2>&1; then \
	  echo "spare-check-bad: FAIL, the check passed an engine whose groups have no spare flop"; exit 1; \
	fi
	@grep '^FAIL' $(SPARE_CHECK_BAD)/spares.log
	@echo "spare-check-bad: the check fails on an engine whose groups have no spare flop, as it must"

top-picture: top-eco
	@$(STAGE) top-picture $(TOP_BUILD) \
	  "flow/common/picture.tcl $(TOP_BUILD)/7_eco.def" \
	  "$(TOP_BUILD)/jpe_top_final.png" -- \
	  env QT_QPA_PLATFORM=offscreen LEFS="$(LEFS) $(ENGINE_VIEW_LEF)" DEF=$(TOP_BUILD)/7_eco.def \
	  IMAGE=$(TOP_BUILD)/jpe_top_final.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

# Placement picture with the spare groups in red and the revision cells in blue
top-spare-picture: top-eco
	@$(STAGE) top-spare-picture $(TOP_BUILD) \
	  "flow/common/placement_picture.py $(TOP_BUILD)/7_eco.def $(ENGINE_VIEW_LEF)" \
	  "$(TOP_BUILD)/jpe_top_spares.png" -- \
	  python3 flow/common/placement_picture.py --def $(TOP_BUILD)/7_eco.def --lef $(CELL_LEFS) $(ENGINE_VIEW_LEF) \
	  --prefix spare_ --second u_revision. --scale 3 --out $(TOP_BUILD)/jpe_top_spares.png

clean-top:
	rm -rf $(TOP_BUILD)
