# frg_engine: synthesis (gatesyn), layout stages (laypnr), equivalence (eqcheck)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ENGINE_OUT := $(BUILD)/engine
ENGINE_RTL = rtl/frg_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
ENGINE_SDC := constraints/frg_engine_func.sdc
ENGINE_NETLIST ?= $(ENGINE_OUT)/synth/synth.v
ENGINE_ENV = ENGINE_OUT=$(ENGINE_OUT) ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_CELL_AREA=$(ENGINE_CELL_AREA) THREADS=$(THREADS)
LAYPNR = laypnr -threads $(THREADS) -exit
ENGINE_COMMON = flow/engine/settings.tcl flow/common/libraries.tcl

.PHONY: engine engine-gds engine-eco engine-synth engine-floorplan engine-grid engine-place engine-cts engine-route \
	engine-final engine-timing engine-views engine-ir engine-pictures engine-ci engine-equiv engine-early \
	engine-check-floorplan engine-check-floorplan-bad engine-stage-checks-bad engine-ci-place engine-clean \
	engine-fill engine-fill-timing engine-fill-views FORCE
FORCE:

# Rewrite a stamp only when the content of its inputs changes, so that a
# stage reruns for a new input and not for a new date.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "engine: $(notdir $(1)) changed"; fi
endef

engine: engine-gds engine-timing engine-views engine-pictures
engine-synth: $(ENGINE_OUT)/synth/synth.v
engine-floorplan: $(ENGINE_OUT)/1_floorplan.odb
engine-grid: $(ENGINE_OUT)/2_grid.odb
engine-place: $(ENGINE_OUT)/3_place.odb
engine-cts: $(ENGINE_OUT)/4_cts.odb
engine-route: $(ENGINE_OUT)/5_route.odb
engine-final: $(ENGINE_OUT)/6_final.odb
engine-views: $(ENGINE_OUT)/views/frg_engine.done
engine-timing: $(ENGINE_OUT)/6_final_slow.spef

# Synthesis
$(ENGINE_OUT)/synth.sum: FORCE
	$(call content_stamp,$@,$(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC))

$(ENGINE_OUT)/synth/synth.v: $(ENGINE_OUT)/synth.sum
	@mkdir -p $(ENGINE_OUT)/synth $(ENGINE_OUT)/logs
	@echo "engine: synthesis"
	SYNTH_TOP=frg_engine SYNTH_FILES="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_MACROS=$(ENGINE_SRAM) SYNTH_RESETS=rst_n SYNTH_OUT=$(ENGINE_OUT)/synth THREADS=$(THREADS) \
	  gatesyn --run-record $(ENGINE_OUT)/synth/run.json tools/synth.tcl > $(ENGINE_OUT)/logs/synth.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/synth.log; exit 1; }
	@grep "FLOW-040" $(ENGINE_OUT)/logs/synth.log || true

# Layout stages, each from the database of the one before
$(ENGINE_OUT)/1_floorplan.sum: $(ENGINE_NETLIST) FORCE
	$(call content_stamp,$@,$(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_COMMON) flow/engine/1_floorplan.tcl flow/common/scan_swap.tcl,area $(ENGINE_CELL_AREA))
$(ENGINE_OUT)/2_grid.sum: $(ENGINE_OUT)/1_floorplan.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/1_floorplan.sum $(ENGINE_COMMON) flow/engine/2_grid.tcl flow/common/abstract.tcl)
$(ENGINE_OUT)/3_place.sum: $(ENGINE_OUT)/2_grid.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/2_grid.sum $(ENGINE_COMMON) $(ENGINE_SDC) flow/engine/3_place.tcl flow/common/scan_stitch.tcl)
$(ENGINE_OUT)/4_cts.sum: $(ENGINE_OUT)/3_place.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/3_place.sum $(ENGINE_COMMON) $(ENGINE_SDC) flow/engine/4_cts.tcl)
$(ENGINE_OUT)/5_route.sum: $(ENGINE_OUT)/4_cts.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/4_cts.sum $(ENGINE_COMMON) $(ENGINE_SDC) flow/engine/5_route.tcl)
$(ENGINE_OUT)/6_final.sum: $(ENGINE_OUT)/5_route.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/5_route.sum $(ENGINE_COMMON) $(ENGINE_SDC) flow/engine/6_final.tcl)

$(ENGINE_OUT)/%.odb: $(ENGINE_OUT)/%.sum
	@mkdir -p $(ENGINE_OUT)/logs $(ENGINE_OUT)/reports
	@echo "engine: stage $*"
	$(ENGINE_ENV) $(LAYPNR) flow/engine/$*.tcl > $(ENGINE_OUT)/logs/$*.log 2>&1 \
	  || { tail -30 $(ENGINE_OUT)/logs/$*.log; rm -f $@; exit 1; }
	@grep "^[a-z]*: " $(ENGINE_OUT)/logs/$*.log | tail -12

$(ENGINE_OUT)/2_grid.odb: $(ENGINE_OUT)/1_floorplan.odb
$(ENGINE_OUT)/3_place.odb: $(ENGINE_OUT)/2_grid.odb
$(ENGINE_OUT)/4_cts.odb: $(ENGINE_OUT)/3_place.odb
$(ENGINE_OUT)/5_route.odb: $(ENGINE_OUT)/4_cts.odb
$(ENGINE_OUT)/6_final.odb: $(ENGINE_OUT)/5_route.odb
$(ENGINE_OUT)/1_floorplan.odb: $(ENGINE_NETLIST)

# Parasitics at the sign-off RC corners (OpenROAD's extraction, as sign-off
# extracts), then the timing of each corner in a session of its own
$(ENGINE_OUT)/6_final_slow.spef: $(ENGINE_OUT)/6_final.odb flow/common/extract.tcl flow/engine/6_timing.tcl $(ENGINE_SDC)
	EXTRACT_LEFS="$(ENGINE_KIT_LEFS)" EXTRACT_DEF=$(ENGINE_OUT)/6_final.def EXTRACT_PREFIX=$(ENGINE_OUT)/6_final \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/extract.tcl > $(ENGINE_OUT)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/6_extract.log; rm -f $@; exit 1; }
	@for corner in slow fast; do \
	  $(ENGINE_ENV) TIMING_CORNER=$$corner $(LAYPNR) flow/engine/6_timing.tcl > $(ENGINE_OUT)/logs/6_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_OUT)/logs/6_timing_$$corner.log; rm -f $@; exit 1; }; \
	  grep "^timing: " $(ENGINE_OUT)/logs/6_timing_$$corner.log; \
	done

# Fill after the last routed stage (laypnr for the keep-outs and the
# database, KLayout for the geometry), then the GDS with the fill, the
# parasitics with the fill as grounded metal, the timing of every mode and
# the filled engine's views for the top
ENGINE_FILL_SCRIPTS = flow/engine/7_fill.tcl flow/common/fill.tcl flow/common/fill.py
engine-fill: $(ENGINE_OUT)/7_fill.gds engine-fill-timing engine-fill-views
engine-fill-timing: $(ENGINE_OUT)/7_fill_slow.spef
engine-fill-views: $(ENGINE_OUT)/fill_views/frg_engine.done

$(ENGINE_OUT)/7_fill.sum: $(ENGINE_OUT)/6_final.sum FORCE
	$(call content_stamp,$@,$(ENGINE_OUT)/6_final.sum $(ENGINE_COMMON) $(ENGINE_SDC) $(ENGINE_FILL_SCRIPTS))
# The top's TopMetal1 over the engines keeps the engine's fill off, so the
# engine is filled once the top is routed
$(ENGINE_OUT)/7_fill.odb: $(ENGINE_OUT)/7_fill.sum $(ENGINE_OUT)/6_final.gds $(ENGINE_OUT)/6_final_slow.spef \
	$(BUILD)/top/7_final.gds
	@mkdir -p $(ENGINE_OUT)/logs $(ENGINE_OUT)/reports
	@echo "engine: stage 7_fill"
	$(ENGINE_ENV) TOP_GDS=$(BUILD)/top/7_final.gds $(LAYPNR) flow/engine/7_fill.tcl > $(ENGINE_OUT)/logs/7_fill.log 2>&1 \
	  || { tail -30 $(ENGINE_OUT)/logs/7_fill.log; rm -f $@; exit 1; }
	@grep "^fill: " $(ENGINE_OUT)/logs/7_fill.log | grep -v "in the database"

$(ENGINE_OUT)/7_fill.gds: $(ENGINE_OUT)/7_fill.odb flow/common/gds_merge.py flow/common/gds_fill.py
	klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(ENGINE_PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(ENGINE_PLATFORM)/sg13g2.map -rd def_file=$(ENGINE_OUT)/7_fill.def -rd design=frg_engine \
	  -rd lefs="$(ENGINE_KIT_LEFS)" -rd gds_files="$(ENGINE_KIT_GDS)" -rd allow_empty=RM_IHPSG13_1P_BITKIT \
	  -rd gds_out=$(ENGINE_OUT)/7_fill_metal.gds > $(ENGINE_OUT)/logs/fill_gds.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/fill_gds.log; rm -f $@; exit 1; }
	klayout -zz -r flow/common/gds_fill.py -rd gds_in=$(ENGINE_OUT)/7_fill_metal.gds \
	  -rd fill_gds=$(ENGINE_OUT)/7_fill_frontend.gds -rd design=frg_engine -rd gds_out=$@ \
	  >> $(ENGINE_OUT)/logs/fill_gds.log 2>&1 || { tail -20 $(ENGINE_OUT)/logs/fill_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ENGINE_OUT)/logs/fill_gds.log

ENGINE_FILL_MODES := func shift capture
ENGINE_FILL_SDCS = $(foreach mode,$(ENGINE_FILL_MODES),constraints/frg_engine_$(mode).sdc)
$(ENGINE_OUT)/7_fill_slow.spef: $(ENGINE_OUT)/7_fill.odb flow/common/extract.tcl flow/engine/fill_timing.tcl $(ENGINE_FILL_SDCS)
	EXTRACT_LEFS="$(ENGINE_KIT_LEFS)" EXTRACT_DEF=$(ENGINE_OUT)/7_fill_grounded.def EXTRACT_PREFIX=$(ENGINE_OUT)/7_fill \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/extract.tcl > $(ENGINE_OUT)/logs/7_fill_extract.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/7_fill_extract.log; rm -f $@; exit 1; }
	@for mode in $(ENGINE_FILL_MODES); do for corner in slow fast; do \
	  $(ENGINE_ENV) TIMING_MODE=$$mode TIMING_CORNER=$$corner $(LAYPNR) flow/engine/fill_timing.tcl \
	    > $(ENGINE_OUT)/logs/7_fill_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_OUT)/logs/7_fill_timing_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	  grep "^timing: " $(ENGINE_OUT)/logs/7_fill_timing_$${mode}_$$corner.log; \
	done; done

# The abstract is the one that the top was built with, since fill changes
# no pin and no obstruction
$(ENGINE_OUT)/fill_views/frg_engine.done: $(ENGINE_OUT)/7_fill_slow.spef $(ENGINE_OUT)/views/frg_engine.done flow/engine/fill_views.tcl
	@mkdir -p $(ENGINE_OUT)/fill_views
	cp $(ENGINE_OUT)/views/frg_engine.lef $(ENGINE_OUT)/fill_views/
	for corner in slow typ fast; do \
	  $(ENGINE_ENV) VIEW_CORNER=$$corner $(LAYPNR) flow/engine/fill_views.tcl > $(ENGINE_OUT)/logs/fill_views_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_OUT)/logs/fill_views_$$corner.log; exit 1; }; \
	done
	touch $@

# ECO round on the routed engine, with an optional edit script in ENGINE_ECO
engine-eco: $(ENGINE_OUT)/6_final.odb
	$(ENGINE_ENV) ENGINE_ECO=$(ENGINE_ECO) $(LAYPNR) flow/engine/7_eco.tcl > $(ENGINE_OUT)/logs/7_eco.log 2>&1 \
	  || { tail -30 $(ENGINE_OUT)/logs/7_eco.log; exit 1; }
	@grep "^eco: " $(ENGINE_OUT)/logs/7_eco.log

# Static IR drop at the estimated flood power, before routing
engine-ir: $(ENGINE_OUT)/3_place.odb
	$(ENGINE_ENV) $(LAYPNR) flow/engine/ir.tcl > $(ENGINE_OUT)/logs/ir.log 2>&1 \
	  || { tail -30 $(ENGINE_OUT)/logs/ir.log; exit 1; }
	@grep "^ir: " $(ENGINE_OUT)/logs/ir.log

# GDS, with the kit's cell and SRAM layouts
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_KIT_LEFS = $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(ENGINE_PLATFORM)/lef/$(ENGINE_SRAM).lef
ENGINE_KIT_GDS = $(ENGINE_PLATFORM)/gds/sg13g2_stdcell.gds $(ENGINE_PLATFORM)/gds/$(ENGINE_SRAM).gds
engine-gds: $(ENGINE_OUT)/6_final.gds
$(ENGINE_OUT)/6_final.gds: $(ENGINE_OUT)/6_final.odb flow/common/gds_merge.py
	klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(ENGINE_PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(ENGINE_PLATFORM)/sg13g2.map -rd def_file=$(ENGINE_OUT)/6_final.def -rd design=frg_engine \
	  -rd lefs="$(ENGINE_KIT_LEFS)" -rd gds_files="$(ENGINE_KIT_GDS)" -rd allow_empty=RM_IHPSG13_1P_BITKIT \
	  -rd gds_out=$@ > $(ENGINE_OUT)/logs/gds.log 2>&1 || { tail -20 $(ENGINE_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ENGINE_OUT)/logs/gds.log

# Views for the top, one session a corner
$(ENGINE_OUT)/views/frg_engine.done: $(ENGINE_OUT)/6_final_slow.spef flow/engine/views.tcl flow/common/abstract.tcl $(ENGINE_SDC)
	@mkdir -p $(ENGINE_OUT)/views
	grep -v "set_driving_cell" $(ENGINE_SDC) > $(ENGINE_OUT)/views/frg_engine_views.sdc
	for corner in slow typ fast; do \
	  $(ENGINE_ENV) VIEW_CORNER=$$corner $(LAYPNR) flow/engine/views.tcl > $(ENGINE_OUT)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

# Netlist with supply pins for power-aware simulation, kept apart from the
# views that the top reads so that it never sets off a rebuild of the top
.PHONY: engine-pg-views
engine-pg-views: $(ENGINE_OUT)/views/frg_engine_pg.v
$(ENGINE_OUT)/views/frg_engine_pg.v: $(ENGINE_OUT)/6_final.odb scripts/supply_netlist.tcl
	@mkdir -p $(ENGINE_OUT)/views $(ENGINE_OUT)/logs
	SUPPLY_DB=$(ENGINE_OUT)/6_final.odb SUPPLY_NETS="VDD VSS" SUPPLY_NETLIST=$@ \
	  $(LAYPNR) scripts/supply_netlist.tcl > $(ENGINE_OUT)/logs/views_pg.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/views_pg.log; rm -f $@; exit 1; }
	@grep "^supply: " $(ENGINE_OUT)/logs/views_pg.log

# Pictures
engine-pictures: $(ENGINE_OUT)/2_grid.png $(ENGINE_OUT)/3_place.png $(ENGINE_OUT)/6_final.png
$(ENGINE_OUT)/%.png: $(ENGINE_OUT)/%.odb flow/common/picture.py
	klayout -zz -r flow/common/picture.py -rd def_file=$(ENGINE_OUT)/$*.def \
	  -rd lefs="$(ENGINE_KIT_LEFS)" -rd png=$@ -rd width=1600 -rd height=680

# CI: the flow through global placement, then its checks
engine-ci: engine-ci-place engine-stage-checks-bad engine-check-floorplan engine-check-floorplan-bad engine-early engine-equiv

engine-ci-place: $(ENGINE_OUT)/3_place.odb
	@grep -q "^place: checks passed" $(ENGINE_OUT)/logs/3_place.log \
	  || { echo "engine: the placement checks did not pass"; exit 1; }

engine-check-floorplan: $(ENGINE_OUT)/3_place.odb
	$(ENGINE_ENV) $(LAYPNR) scripts/check_engine_floorplan.tcl > $(ENGINE_OUT)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check:" $(ENGINE_OUT)/logs/check_floorplan.log; exit $$status

# The placement stage's checks must fail on each kind of fault
engine-stage-checks-bad: $(ENGINE_OUT)/3_place.odb
	if $(ENGINE_ENV) $(LAYPNR) tests/cases/engine_stage_checks_broken.tcl > $(ENGINE_OUT)/logs/stage_broken.log 2>&1; then \
	  echo "engine: the placement checks passed a broken engine"; exit 1; fi
	@for kind in timing constraint macro supply; do \
	  grep -q "^broken: FAIL $$kind" $(ENGINE_OUT)/logs/stage_broken.log \
	    || { echo "engine: no $$kind fault reported on the broken engine"; exit 1; }; \
	done
	@grep "^broken: FAIL" $(ENGINE_OUT)/logs/stage_broken.log

# The floorplan check must fail on an SRAM turned away from the band
engine-check-floorplan-bad: $(ENGINE_OUT)/3_place.odb
	$(ENGINE_ENV) $(LAYPNR) tests/cases/engine_floorplan_flipped.tcl > $(ENGINE_OUT)/logs/flipped.log 2>&1
	if $(ENGINE_ENV) CHECK_DB=$(ENGINE_OUT)/tests/flipped.odb $(LAYPNR) scripts/check_engine_floorplan.tcl \
	  > $(ENGINE_OUT)/logs/check_flipped.log 2>&1; then \
	  echo "engine: the floorplan check passed a flipped SRAM"; exit 1; fi
	@grep "FAIL" $(ENGINE_OUT)/logs/check_flipped.log

engine-early: $(ENGINE_OUT)/3_place.odb
	signoff run signoff/frg_engine.toml --early $(ENGINE_OUT)/3_place.def -j $(THREADS) --out $(ENGINE_OUT)/signoff_early

engine-equiv: $(ENGINE_OUT)/3_place.odb
	@sh tools/engine_equiv.sh $(ENGINE_OUT) $(THREADS)

engine-clean:
	rm -rf $(ENGINE_OUT)
