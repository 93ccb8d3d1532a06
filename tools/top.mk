# frg_top: synthesis (gatesyn) with the engines as boxes, layout stages (laypnr)

TOP_OUT := $(BUILD)/top
TOP_RTL = rtl/frg_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
TOP_BANK := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SDC := constraints/frg_top_func.sdc
TOP_SDCS := constraints/frg_top_func.sdc constraints/frg_top_isolated.sdc constraints/frg_top_shift.sdc \
	constraints/frg_top_capture.sdc
TOP_NETLIST ?= $(TOP_OUT)/synth/synth.v
ENGINE_VIEWS ?= $(BUILD)/engine/views
TOP_ENV = TOP_OUT=$(TOP_OUT) TOP_NETLIST=$(TOP_NETLIST) ENGINE_VIEWS=$(ENGINE_VIEWS) THREADS=$(THREADS)
TOP_LAYPNR = laypnr -threads $(THREADS) -exit
TOP_COMMON = flow/top/settings.tcl flow/common/libraries.tcl
TOP_STAGES := floorplan pins grid place cts route final

.PHONY: top top-gds top-eco top-pictures top-synth top-floorplan top-pins top-grid top-place top-cts top-route top-final \
	top-timing top-ir-floorplan top-check-floorplan top-check-floorplan-bad top-check-taps-bad top-early top-ci top-clean top-views \
	top-fill top-fill-timing

top: top-final top-timing top-gds top-fill
top-synth: $(TOP_OUT)/synth/synth.v
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-pins: $(TOP_OUT)/2_pins.odb
top-grid: $(TOP_OUT)/3_grid.odb
top-place: $(TOP_OUT)/4_place.odb
top-cts: $(TOP_OUT)/5_cts.odb
top-route: $(TOP_OUT)/6_route.odb
top-final: $(TOP_OUT)/7_final.odb

# The engine's views, built by the engine's own rules unless given from elsewhere
TOP_ENGINE_DONE = $(if $(filter $(BUILD)/engine/views,$(ENGINE_VIEWS)),$(BUILD)/engine/views/frg_engine.done)

# Synthesis, with the engine's slow view
TOP_ENGINE_LIB = $(ENGINE_VIEWS)/frg_engine_slow.lib
$(TOP_OUT)/synth/synth.v: $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(TOP_ENGINE_DONE)
	@mkdir -p $(TOP_OUT)/synth $(TOP_OUT)/logs
	@echo "top: synthesis"
	SYNTH_TOP=frg_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS=$(TOP_BANK) \
	  SYNTH_BOXES=frg_engine SYNTH_BOX_LIBS="$(TOP_ENGINE_LIB)" SYNTH_BOX_LEFS=$(ENGINE_VIEWS)/frg_engine.lef \
	  SYNTH_OUT=$(TOP_OUT)/synth THREADS=$(THREADS) \
	  gatesyn --run-record $(TOP_OUT)/synth/run.json tools/synth_top.tcl > $(TOP_OUT)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/synth.log; exit 1; }
	@grep "FLOW-040" $(TOP_OUT)/logs/synth.log || true

# Layout stages, each from the database of the one before
$(TOP_OUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_ENGINE_DONE) $(TOP_COMMON) $(TOP_SDC) \
	flow/top/floorplan.tcl flow/common/scan_swap.tcl
$(TOP_OUT)/2_pins.odb: $(TOP_OUT)/1_floorplan.odb flow/top/pins.tcl
$(TOP_OUT)/3_grid.odb: $(TOP_OUT)/2_pins.odb flow/top/grid.tcl
$(TOP_OUT)/4_place.odb: $(TOP_OUT)/3_grid.odb flow/top/place.tcl flow/top/scan.tcl flow/common/stage_checks.tcl $(TOP_SDC)
$(TOP_OUT)/5_cts.odb: $(TOP_OUT)/4_place.odb flow/top/cts.tcl $(TOP_SDC)
$(TOP_OUT)/6_route.odb: $(TOP_OUT)/5_cts.odb flow/top/route.tcl $(TOP_SDC)
$(TOP_OUT)/7_final.odb: $(TOP_OUT)/6_eco.odb flow/top/final.tcl $(TOP_SDC)

# The routing stage up to its global route and repair, for floorplan trials
.PHONY: top-groute
top-groute: $(TOP_OUT)/6_groute.odb
$(TOP_OUT)/6_groute.odb: $(TOP_OUT)/5_cts.odb flow/top/route.tcl $(TOP_SDC)
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@echo "top: stage 6_groute"
	ROUTE_GLOBAL_ONLY=1 $(TOP_ENV) $(TOP_LAYPNR) flow/top/route.tcl > $(TOP_OUT)/logs/6_groute.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/logs/6_groute.log; rm -f $@; exit 1; }
	@grep "^[a-z_ ]*: \|GRT-9016\|GRT-1288\|GRT-9011" $(TOP_OUT)/logs/6_groute.log | tail -12
	@echo "top: $$(grep -c GRT-0273 $(TOP_OUT)/logs/6_groute.log) clock nets gave up their rule"

# Overflow of the routing stage's global route after the tree, by group of
# nets, from the clock stage's netlist and the route's own report and guides
TOP_CONGESTION_TITLE ?= frg_top: routing stage, global route after the tree
.PHONY: top-congestion-groups
top-congestion-groups: $(TOP_OUT)/reports/6_route_congestion_tree.rpt scripts/congestion_nets.tcl scripts/congestion_groups.py
	CONGESTION_STAGE=5_cts CONGESTION_NETS=$(TOP_OUT)/reports/5_cts_nets.txt $(TOP_ENV) \
	  $(TOP_LAYPNR) scripts/congestion_nets.tcl > $(TOP_OUT)/logs/congestion_nets.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/congestion_nets.log; exit 1; }
	python3 scripts/congestion_groups.py --report $(TOP_OUT)/reports/6_route_congestion_tree.rpt \
	  --guides $(TOP_OUT)/reports/6_route_tree.guide --nets $(TOP_OUT)/reports/5_cts_nets.txt \
	  --title "$(TOP_CONGESTION_TITLE)" --summary $(TOP_OUT)/reports/congestion_groups.txt \
	  --map $(TOP_OUT)/reports/congestion_groups.png

TOP_STAGE_SCRIPT = $(word $(firstword $(subst _, ,$*)),$(TOP_STAGES))
$(TOP_OUT)/%.odb:
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@echo "top: stage $*"
	$(TOP_ENV) $(TOP_LAYPNR) flow/top/$(TOP_STAGE_SCRIPT).tcl > $(TOP_OUT)/logs/$*.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/logs/$*.log; rm -f $@; exit 1; }
	@grep "^[a-z_]*: " $(TOP_OUT)/logs/$*.log | tail -12

# GDS, with the kit's cell and bank layouts and the engine's own
# The prefixes let the empty bit-cell frames of both SRAM kinds through.
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_BANK_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_KIT_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef $(ENGINE_VIEWS)/frg_engine.lef
TOP_KIT_GDS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_BANK_VIEWS)/gds/$(TOP_BANK).gds $(BUILD)/engine/6_final.gds
# The DEF reader takes a relative LEF path from the DEF's folder, and places
# a macro that it cannot find as an empty cell, which puts a mirrored engine
# one engine height away from its place.
TOP_ABS_LEFS = $(foreach lef,$(TOP_KIT_LEFS),$(abspath $(lef)))
top-gds: $(TOP_OUT)/7_final.gds
$(TOP_OUT)/7_final.gds: $(TOP_OUT)/7_final.odb flow/common/gds_merge.py $(BUILD)/engine/6_final.gds
	klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -rd def_file=$(TOP_OUT)/7_final.def -rd design=frg_top \
	  -rd lefs="$(TOP_ABS_LEFS)" -rd gds_files="$(TOP_KIT_GDS)" -rd allow_empty="RM_IHPSG13_1P_BITKIT RM_IHPSG13_2P_BITKIT" \
	  -rd gds_out=$@ > $(TOP_OUT)/logs/gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_OUT)/logs/gds.log

# Fill after the last routed stage, then the GDS with the filled engine and
# the fill, the parasitics with the fill as grounded metal, and the timing
# of every mode on the filled engine's views
TOP_FILL_SCRIPTS = flow/top/fill.tcl flow/common/fill.tcl flow/common/fill.py
TOP_FILL_VIEWS ?= $(BUILD)/engine/fill_views
TOP_FILL_MODES := func isolated shift capture
top-fill: $(TOP_OUT)/8_fill.gds top-fill-timing
top-fill-timing: $(TOP_OUT)/8_fill_slow.spef

$(TOP_OUT)/8_fill.odb: $(TOP_OUT)/7_final.odb $(TOP_OUT)/7_final.gds $(TOP_OUT)/7_final_slow.spef $(TOP_FILL_SCRIPTS) \
	$(TOP_COMMON) $(TOP_SDC)
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@echo "top: stage 8_fill"
	$(TOP_ENV) $(TOP_LAYPNR) flow/top/fill.tcl > $(TOP_OUT)/logs/8_fill.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/logs/8_fill.log; rm -f $@; exit 1; }
	@grep "^fill: " $(TOP_OUT)/logs/8_fill.log | grep -v "in the database"

TOP_FILL_GDS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_BANK_VIEWS)/gds/$(TOP_BANK).gds $(BUILD)/engine/7_fill.gds
$(TOP_OUT)/8_fill.gds: $(TOP_OUT)/8_fill.odb flow/common/gds_merge.py flow/common/gds_fill.py $(BUILD)/engine/7_fill.gds
	klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -rd def_file=$(TOP_OUT)/8_fill.def -rd design=frg_top \
	  -rd lefs="$(TOP_ABS_LEFS)" -rd gds_files="$(TOP_FILL_GDS)" -rd allow_empty="RM_IHPSG13_1P_BITKIT RM_IHPSG13_2P_BITKIT" \
	  -rd gds_out=$(TOP_OUT)/8_fill_metal.gds > $(TOP_OUT)/logs/fill_gds.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/fill_gds.log; rm -f $@; exit 1; }
	klayout -zz -r flow/common/gds_fill.py -rd gds_in=$(TOP_OUT)/8_fill_metal.gds \
	  -rd fill_gds=$(TOP_OUT)/8_fill_frontend.gds -rd design=frg_top -rd gds_out=$@ \
	  >> $(TOP_OUT)/logs/fill_gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/fill_gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_OUT)/logs/fill_gds.log

$(TOP_OUT)/8_fill_slow.spef: $(TOP_OUT)/8_fill.odb flow/common/extract.tcl flow/top/fill_timing.tcl \
	$(BUILD)/engine/fill_views/frg_engine.done $(TOP_SDCS)
	EXTRACT_LEFS="$(TOP_ABS_LEFS)" EXTRACT_DEF=$(TOP_OUT)/8_fill_grounded.def EXTRACT_PREFIX=$(TOP_OUT)/8_fill \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/extract.tcl > $(TOP_OUT)/logs/8_fill_extract.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/8_fill_extract.log; rm -f $@; exit 1; }
	@for mode in $(TOP_FILL_MODES); do for corner in slow fast; do \
	  $(TOP_ENV) ENGINE_VIEWS=$(TOP_FILL_VIEWS) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    $(TOP_LAYPNR) flow/top/fill_timing.tcl > $(TOP_OUT)/logs/8_fill_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/logs/8_fill_timing_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	  grep "^timing: " $(TOP_OUT)/logs/8_fill_timing_$${mode}_$$corner.log; \
	done; done

# Parasitics at the sign-off RC corners (OpenROAD's extraction, as sign-off
# extracts), then the timing of each corner in a session of its own
top-timing: $(TOP_OUT)/7_final_slow.spef
$(TOP_OUT)/7_final_slow.spef: $(TOP_OUT)/7_final.odb flow/common/extract.tcl flow/top/timing.tcl $(TOP_SDC)
	EXTRACT_LEFS="$(TOP_ABS_LEFS)" EXTRACT_DEF=$(TOP_OUT)/7_final.def EXTRACT_PREFIX=$(TOP_OUT)/7_final \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/extract.tcl > $(TOP_OUT)/logs/7_extract.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/7_extract.log; rm -f $@; exit 1; }
	@for corner in slow fast; do \
	  $(TOP_ENV) TIMING_CORNER=$$corner $(TOP_LAYPNR) flow/top/timing.tcl > $(TOP_OUT)/logs/7_timing_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/logs/7_timing_$$corner.log; rm -f $@; exit 1; }; \
	  grep "^timing: " $(TOP_OUT)/logs/7_timing_$$corner.log; \
	done

# Timing ECO on the routed database, on its parasitics at the sign-off RC
# corners, ahead of the final stage
top-eco: $(TOP_OUT)/6_eco.odb
$(TOP_OUT)/6_route_slow.spef: $(TOP_OUT)/6_route.odb flow/common/extract.tcl
	EXTRACT_LEFS="$(TOP_ABS_LEFS)" EXTRACT_DEF=$(TOP_OUT)/6_route.def EXTRACT_PREFIX=$(TOP_OUT)/6_route \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/extract.tcl > $(TOP_OUT)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/6_extract.log; rm -f $@; exit 1; }
$(TOP_OUT)/6_eco.odb: $(TOP_OUT)/6_route_slow.spef flow/top/eco.tcl $(TOP_SDC)
	@echo "top: stage 6_eco"
	$(TOP_ENV) $(TOP_LAYPNR) flow/top/eco.tcl > $(TOP_OUT)/logs/6_eco.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/logs/6_eco.log; rm -f $@; exit 1; }
	@grep "^eco: " $(TOP_OUT)/logs/6_eco.log

# Pictures of the grid, the placement and the routed top in the build
# folder (the README's picture is drawn by make top-picture)
top-pictures: $(TOP_OUT)/7_final.odb
	for stage in 3_grid 4_place 7_final; do \
	  klayout -zz -r flow/common/picture.py -rd def_file=$(TOP_OUT)/$$stage.def \
	    -rd lefs="$(TOP_ABS_LEFS)" -rd png=$(TOP_OUT)/$$stage.png -rd width=1600 -rd height=900 || exit 1; \
	done

# Static drop of the grid at the floorplan, with the estimated flood power
top-ir-floorplan: $(TOP_OUT)/3_grid.odb
	$(TOP_ENV) $(TOP_LAYPNR) scripts/ir_floorplan.tcl > $(TOP_OUT)/logs/ir_floorplan.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/logs/ir_floorplan.log; exit 1; }
	@cat $(TOP_OUT)/reports/ir_floorplan.txt

# Floorplan and scan targets on the placed top
top-check-floorplan: $(TOP_OUT)/4_place.odb
	$(TOP_ENV) $(TOP_LAYPNR) scripts/check_top_floorplan.tcl

# The same check on a damaged copy, which it must fail for each damage
top-check-floorplan-bad: $(TOP_OUT)/4_place.odb tests/cases/top_floorplan_bad.tcl
	$(TOP_ENV) $(TOP_LAYPNR) tests/cases/top_floorplan_bad.tcl > $(TOP_OUT)/logs/check_bad.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/check_bad.log; exit 1; }
	if $(TOP_ENV) TOP_OUT=$(TOP_OUT)/bad $(TOP_LAYPNR) scripts/check_top_floorplan.tcl > $(TOP_OUT)/logs/check_bad.log 2>&1; then \
	  echo "top: the floorplan check passed a damaged placement"; exit 1; fi
	grep -q "FAIL west pin order: desc1_valid stands where desc0_valid belongs" $(TOP_OUT)/logs/check_bad.log
	grep -q "FAIL u_engine3 is MX, not R0" $(TOP_OUT)/logs/check_bad.log
	@echo "top: the floorplan check failed the damaged placement, as it must"

# The same check on the taps of release 1.0, behind the outer straps, which
# it must fail for each VSS tap
top-check-taps-bad: $(TOP_OUT)/4_place.odb tests/cases/top_taps_behind_straps.tcl
	$(TOP_ENV) $(TOP_LAYPNR) tests/cases/top_taps_behind_straps.tcl > $(TOP_OUT)/logs/check_taps_bad.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/check_taps_bad.log; exit 1; }
	if $(TOP_ENV) TOP_OUT=$(TOP_OUT)/bad_taps $(TOP_LAYPNR) scripts/check_top_floorplan.tcl > $(TOP_OUT)/logs/check_taps_bad.log 2>&1; then \
	  echo "top: the floorplan check passed the taps behind the outer straps"; exit 1; fi
	@for tap in south0 south1 south2 north0 north1; do \
	  grep -q "FAIL tap VSS_tap_$$tap stands 15.00 um inside the .* edge, not on the outline" $(TOP_OUT)/logs/check_taps_bad.log \
	    && grep -q "FAIL VDD\(_SW\)\? TopMetal2 touches the way from the .* edge to tap VSS_tap_$$tap" $(TOP_OUT)/logs/check_taps_bad.log \
	    || { echo "top: the floorplan check did not fail VSS_tap_$$tap"; exit 1; }; \
	done
	@echo "top: the floorplan check failed every VSS tap behind an outer strap, as it must"

# Constraints and taps before routing
top-early: $(TOP_OUT)/4_place.odb
	signoff run signoff/frg_top.toml -j $(THREADS) --out $(TOP_OUT)/signoff/early --early $(TOP_OUT)/4_place.def

# CI: the flow through global placement, then its checks
top-ci: top-place top-check-floorplan top-check-floorplan-bad top-check-taps-bad top-early

top-clean:
	rm -rf $(TOP_OUT)/synth $(TOP_OUT)/*.odb $(TOP_OUT)/*.def $(TOP_OUT)/logs $(TOP_OUT)/reports

# Views for the chip, one session a corner
top-views: $(TOP_OUT)/views/frg_top.done
$(TOP_OUT)/views/frg_top.done: $(TOP_OUT)/7_final_slow.spef flow/top/views.tcl flow/common/abstract.tcl constraints/frg_top_func.sdc
	@mkdir -p $(TOP_OUT)/views
	grep -v "set_driving_cell" constraints/frg_top_func.sdc > $(TOP_OUT)/views/frg_top_views.sdc
	for corner in slow typ fast; do \
	  $(TOP_ENV) VIEW_CORNER=$$corner $(TOP_LAYPNR) flow/top/views.tcl > $(TOP_OUT)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

# Netlist with supply pins for power-aware simulation, checked against the
# UPF's domains. The check must first fail on a UPF that puts the engines
# on VDD.
.PHONY: top-pg-views
top-pg-views: $(TOP_OUT)/views/frg_top_pg.v
$(TOP_OUT)/views/frg_top_pg.v: $(TOP_OUT)/7_final.odb scripts/supply_netlist.tcl upf/frg_top.upf
	@mkdir -p $(TOP_OUT)/views $(TOP_OUT)/logs $(TOP_OUT)/bad
	sed 's/-primary_power_net VDD_SW/-primary_power_net VDD/' upf/frg_top.upf > $(TOP_OUT)/bad/engines_on_vdd.upf
	@if SUPPLY_DB=$(TOP_OUT)/7_final.odb SUPPLY_UPF=$(TOP_OUT)/bad/engines_on_vdd.upf SUPPLY_NETLIST=$(TOP_OUT)/bad/frg_top_pg.v \
	  $(TOP_LAYPNR) scripts/supply_netlist.tcl > $(TOP_OUT)/logs/views_pg_bad.log 2>&1; then \
	  echo "top: the supply check passed the engines on VDD"; exit 1; fi
	@grep -q "^supply: FAIL u_engine0 VDD is on VDD_SW, not on VDD of PD_ENGINE" $(TOP_OUT)/logs/views_pg_bad.log \
	  || { echo "top: the supply check did not fail on the engines' supply pins"; exit 1; }
	@echo "top: the supply check failed the engines on VDD, as it must"
	SUPPLY_DB=$(TOP_OUT)/7_final.odb SUPPLY_UPF=upf/frg_top.upf SUPPLY_NETLIST=$@ \
	  $(TOP_LAYPNR) scripts/supply_netlist.tcl > $(TOP_OUT)/logs/views_pg.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/views_pg.log; rm -f $@; exit 1; }
	@grep "^supply: " $(TOP_OUT)/logs/views_pg.log

# Hold cells off the setup-critical paths: every hold cell of the routed
# top must lie on paths with at least HOLD_SETUP_LIMIT of setup slack at
# the slow corner
HOLD_SETUP_LIMIT ?= 0.5
.PHONY: hold-cells
hold-cells: $(TOP_OUT)/7_final_slow.spef
	$(TOP_ENV) TRACE_CORNER=slow TRACE_STAGE=7_final HOLD_SETUP_LIMIT=$(HOLD_SETUP_LIMIT) \
	  $(TOP_LAYPNR) scripts/hold_cells_setup.tcl > $(TOP_OUT)/logs/hold_cells.log 2>&1 \
	  || { grep "^hold_cells\|Error" $(TOP_OUT)/logs/hold_cells.log | tail -8; exit 1; }
	@grep "^hold_cells" $(TOP_OUT)/logs/hold_cells.log

# Trace the hold cells ahead of a path: for each cell named, the endpoints
# behind it with their hold and setup slack (run record "Decoupling"; the
# cells named by default are those of release 1.5's worst setup path, so
# run it on a top rebuilt at v1.5; the extraction writes every corner)
HOLD_TRACE_CELLS ?= hold20727 hold21731 hold21596 rebuffer2990
HOLD_TRACE_CORNER ?= slow
.PHONY: hold-trace
hold-trace: $(TOP_OUT)/7_final_slow.spef
	$(TOP_ENV) TRACE_CORNER=$(HOLD_TRACE_CORNER) TRACE_STAGE=7_final TRACE_CELLS="$(HOLD_TRACE_CELLS)" \
	  $(TOP_LAYPNR) scripts/hold_trace.tcl > $(TOP_OUT)/logs/hold_trace_$(HOLD_TRACE_CORNER).log 2>&1 \
	  || { grep "^trace\|Error" $(TOP_OUT)/logs/hold_trace_$(HOLD_TRACE_CORNER).log | tail -8; exit 1; }
	@grep "^trace" $(TOP_OUT)/logs/hold_trace_$(HOLD_TRACE_CORNER).log
