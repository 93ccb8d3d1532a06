# Chugach-FRG build

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make sim          testbench runs on the RTL"
	@echo "make engine       frg_engine from RTL to GDS and views"
	@echo "make top          frg_top from RTL to GDS, then the fill of both levels"
	@echo "make views        hand-off views of both levels, scan descriptions included"
	@echo "make em           electromigration of both supply grids (after sign-off)"
	@echo "make droop        supply droop after the clock edge at both levels (after make em)"
	@echo "make hold-cells   no hold cell of the routed top on a path near the setup limit"
	@echo "make ci           the checks that CI runs"
	@echo "make pictures     every picture of a layout in doc/images, from this build"
	@echo "make signoff      every level from a clean checkout, then sign-off and the pictures"

# tool rules, one include per flow
-include tools/sim.mk
-include tools/engine.mk
-include tools/top.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/models.mk
-include tools/em.mk
-include tools/droop.mk
-include tools/capture.mk
-include tools/scan_description.mk

# CI: lock, design and testbench checks, then each level's flow checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff handoff-plain
ci: ci-signoff engine-ci top-ci handoff-plain

SIGNOFF_CI_ENGINE_CHECKS ?= lock,design,bench,mutants

ci-signoff:
	@echo "ci: sign-off checks $(SIGNOFF_CI_ENGINE_CHECKS) of frg_engine"
	signoff run signoff/frg_engine.toml --only $(SIGNOFF_CI_ENGINE_CHECKS) -j $(THREADS) --out $(BUILD)/ci/frg_engine
	@echo "ci: sign-off checks $(SIGNOFF_CI_CHECKS) of frg_top"
	signoff run signoff/frg_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/ci/frg_top

# Hand-off views of both levels, gathered from the final stages
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_ENGINE_MODES := func shift capture
HANDOFF_TOP_MODES := func isolated shift capture

# Parasitics at the sign-off RC corners, maximum RC at slow and minimum at
# fast, with the fill taken as grounded metal
ENGINE_SPEF_STEM ?= $(BUILD)/engine/7_fill
TOP_SPEF_STEM ?= $(BUILD)/top/8_fill
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_SPEF_STEM)_$(corner).spef $(TOP_SPEF_STEM)_$(corner).spef)
corner_rc = $(if $(filter slow,$(1)),maximum,$(if $(filter fast,$(1)),minimum,nominal)) RC

# Constraints and timing models of each level, mode and corner
# Arguments: design, stage, modes.
handoff_timing = $(foreach mode,$(3),$(foreach corner,$(HANDOFF_CORNERS),\
	$(1)/$(1)_$(mode)_$(corner).sdc="hand-off constraints, $(mode) mode of $(2) at $(corner), generated from constraints/$(1)_$(mode).sdc" \
	$(1)/$(1)_$(mode)_$(corner).lib="timing models, $(mode) mode of $(2) at $(corner)"))

# Every file of the hand-off and the stage that made it
HANDOFF_ENTRIES = \
	frg_engine/frg_engine.gds="GDS merge of 7_fill" \
	frg_engine/frg_engine.lef="engine views, abstract of 6_final, which fill leaves as it is" \
	$(call handoff_timing,frg_engine,7_fill,$(HANDOFF_ENGINE_MODES)) \
	frg_engine/frg_engine.v="6_final" \
	frg_engine/frg_engine_pg.v="engine views, netlist of 6_final with supply pins" \
	$(foreach corner,$(HANDOFF_CORNERS),frg_engine/frg_engine_$(corner).spef="extraction of 7_fill at $(call corner_rc,$(corner)), fill as grounded metal") \
	frg_top/frg_top.gds="GDS merge of 8_fill with the engine's GDS" \
	frg_top/frg_top.lef="top views, abstract of 7_final, which fill leaves as it is" \
	$(call handoff_timing,frg_top,8_fill,$(HANDOFF_TOP_MODES)) \
	frg_top/frg_top.v="7_final" \
	frg_top/frg_top_pg.v="top views, netlist of 7_final with supply pins" \
	$(foreach corner,$(HANDOFF_CORNERS),frg_top/frg_top_$(corner).spef="extraction of 8_fill at $(call corner_rc,$(corner)), fill as grounded metal") \
	frg_top/frg_top.upf="source, upf/frg_top.upf" \
	frg_engine/frg_engine_scan.txt="scan description of 6_final, checked against its netlist" \
	frg_top/frg_top_scan.txt="scan description of 7_final with the engine's chains, checked against the netlists"

# The hand-off is gathered first, then its constraints and models are timed
# against the routed levels, and the manifest is written last, so that a
# failed check leaves no manifest behind
.PHONY: views views-bad
views: engine top top-views engine-pg-views top-pg-views $(HANDOFF_SPEF) handoff-sdc models scan-description
	rm -rf $(HANDOFF)/frg_engine $(HANDOFF)/frg_top $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/frg_engine $(HANDOFF)/frg_top
	cp $(BUILD)/engine/7_fill.gds $(HANDOFF)/frg_engine/frg_engine.gds
	cp $(BUILD)/engine/views/frg_engine.lef $(HANDOFF)/frg_engine/
	cp $(BUILD)/engine/6_final.v $(HANDOFF)/frg_engine/frg_engine.v
	cp $(BUILD)/engine/views/frg_engine_pg.v $(HANDOFF)/frg_engine/
	cp $(BUILD)/top/8_fill.gds $(HANDOFF)/frg_top/frg_top.gds
	cp $(BUILD)/top/views/frg_top.lef $(HANDOFF)/frg_top/
	cp $(BUILD)/top/7_final.v $(HANDOFF)/frg_top/frg_top.v
	cp $(BUILD)/top/views/frg_top_pg.v $(HANDOFF)/frg_top/
	cp upf/frg_top.upf $(HANDOFF)/frg_top/
	cp $(SCAN_DESCRIPTION)/frg_engine_scan.txt $(HANDOFF)/frg_engine/
	cp $(SCAN_DESCRIPTION)/frg_top_scan.txt $(HANDOFF)/frg_top/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(ENGINE_SPEF_STEM)_$$corner.spef $(HANDOFF)/frg_engine/frg_engine_$$corner.spef || exit 1; \
	  cp $(TOP_SPEF_STEM)_$$corner.spef $(HANDOFF)/frg_top/frg_top_$$corner.spef || exit 1; \
	done
	for level in engine top; do \
	  cp $(HANDOFF_SDC_OUT)/frg_$${level}_*.sdc $(MODEL_OUT)/frg_$${level}_*.lib $(HANDOFF)/frg_$$level/ || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-sdc-check handoff-sdc-bad models-check models-check-bad scan-description-bad
	python3 scripts/manifest.py write $(HANDOFF)/MANIFEST --commit "$$(git describe --always --dirty 2>/dev/null || echo unknown)" \
	  $(HANDOFF_ENTRIES)
	@echo "views: hand-off views and their manifest in $(HANDOFF)"

# The plain-SDC check must pass the hand-off's form and refuse Tcl
handoff-plain:
	python3 scripts/handoff_sdc.py check tests/cases/handoff_plain.sdc
	@if python3 scripts/handoff_sdc.py check tests/cases/handoff_unplain.sdc; then \
	  echo "handoff: FAIL the plain check passed variables, control flow and a source"; exit 1; fi
	@echo "handoff: the plain check passed the hand-off's form and failed Tcl, as it must"

# The filled layouts must differ from the routed ones by fill alone, and a
# moved cell must fail that check
.PHONY: fill-only fill-only-bad
fill-only:
	python3 scripts/fill_only.py $(BUILD)/engine/6_final.def $(BUILD)/engine/7_fill.def
	python3 scripts/fill_only.py $(BUILD)/top/7_final.def $(BUILD)/top/8_fill.def

fill-only-bad:
	@mkdir -p $(BUILD)/fill_bad
	sed -f tests/cases/fill_moved_cell.sed $(BUILD)/engine/7_fill.def > $(BUILD)/fill_bad/7_fill.def
	@if python3 scripts/fill_only.py $(BUILD)/engine/6_final.def $(BUILD)/fill_bad/7_fill.def; then \
	  echo "fill: the check passed a moved cell"; exit 1; fi
	@echo "fill: the check failed a moved cell, as it must"

# The manifest must refuse a missing file and a changed one
VIEWS_BAD := $(BUILD)/handoff_bad
views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/frg_engine
	echo "module frg_engine; endmodule" > $(VIEWS_BAD)/frg_engine/frg_engine.v
	@if python3 scripts/manifest.py write $(VIEWS_BAD)/MANIFEST frg_engine/frg_engine.v="6_final" \
	  frg_engine/frg_engine.gds="GDS merge of 6_final"; then \
	  echo "views: the manifest passed a missing GDS"; exit 1; fi
	@test ! -e $(VIEWS_BAD)/MANIFEST || { echo "views: a failed manifest was left behind"; exit 1; }
	python3 scripts/manifest.py write $(VIEWS_BAD)/MANIFEST frg_engine/frg_engine.v="6_final"
	echo "// changed" >> $(VIEWS_BAD)/frg_engine/frg_engine.v
	@if python3 scripts/manifest.py check $(VIEWS_BAD)/MANIFEST; then \
	  echo "views: the manifest check passed a changed netlist"; exit 1; fi
	@echo "views: the manifest failed a missing file and a changed one, as it must"

# Pictures of the layouts in doc/images, each drawn from this build and
# captioned with the checksum of the file that it was drawn from. Every
# input is looked for first, so that a missing one fails before any picture
# is redrawn. make signoff draws them last, from the release's own layouts.
PICTURE_ENGINE_GDS ?= $(BUILD)/engine/7_fill.gds
PICTURE_TOP_GDS ?= $(BUILD)/top/8_fill.gds
PICTURE_TOP_DEF ?= $(BUILD)/top/8_fill.def
PICTURE_ROUTED_DEF ?= $(BUILD)/top/7_final.def
CONGESTION_REPORT ?= $(BUILD)/top/reports/6_route_congestion.rpt
IR_RUNS ?= top=$(BUILD)/signoff/frg_top engine=$(BUILD)/signoff/frg_engine
PICTURE_INPUTS = $(PICTURE_ENGINE_GDS) $(PICTURE_TOP_GDS) $(PICTURE_TOP_DEF) $(PICTURE_ROUTED_DEF) \
	$(CONGESTION_REPORT) $(BUILD)/top/reports/6_route_congestion_tree.rpt $(BUILD)/top/reports/6_route_tree.guide \
	$(foreach run,$(IR_RUNS),$(lastword $(subst =, ,$(run)))/report.json)

.PHONY: pictures pictures-bad
pictures:
	@missing=0; for input in $(PICTURE_INPUTS); do \
	  test -f $$input || { echo "pictures: FAIL $$input is missing"; missing=1; }; \
	done; [ $$missing -eq 0 ] || { echo "pictures: no picture was drawn"; exit 1; }
	$(MAKE) --no-print-directory top-picture congestion-maps congestion-groups-map ir-maps tap-pictures fill-pictures decap-picture
	@echo "pictures: every picture of a layout in doc/images drawn from $(BUILD)"

# A missing congestion report must fail before any picture is drawn
PICTURES_BAD = $(BUILD)/pictures_bad
pictures-bad:
	@mkdir -p $(PICTURES_BAD)
	@if $(MAKE) --no-print-directory pictures CONGESTION_REPORT=$(PICTURES_BAD)/missing.rpt \
	  > $(PICTURES_BAD)/missing.log 2>&1; then \
	  echo "pictures: the rule passed a missing congestion report"; exit 1; fi
	@grep -q "^pictures: FAIL $(PICTURES_BAD)/missing.rpt is missing" $(PICTURES_BAD)/missing.log \
	  || { echo "pictures: the missing report failed for another reason"; tail -3 $(PICTURES_BAD)/missing.log; exit 1; }
	@echo "pictures: the rule failed a missing congestion report, as it must: $$(grep '^pictures: FAIL $(PICTURES_BAD)/missing.rpt' $(PICTURES_BAD)/missing.log)"

# The routed top, its logic cells apart from decap and fill
TOP_PICTURE_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef $(ENGINE_VIEWS)/frg_engine.lef
.PHONY: top-picture
top-picture:
	python3 scripts/top_picture.py --def $(PICTURE_TOP_DEF) $(addprefix --lef ,$(TOP_PICTURE_LEFS)) \
	  --design frg_top --engine frg_engine --bank $(TOP_BANK) --out doc/images/frg_top.png

# Windows of the filled GDS: the engine's Metal2 and Metal3 fill in a
# stretch of logic, the top's TopMetal1 and TopMetal2 fill at the tap
# VSS_tap_south0, and Activ, GatPoly and Metal1 of the engine's rows
WINDOW_PICTURE = python3 scripts/window_picture.py --layer-properties $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
.PHONY: fill-pictures decap-picture
fill-pictures:
	$(WINDOW_PICTURE) --gds $(PICTURE_ENGINE_GDS) --layers "10 30" --window 900,380,960,410 \
	  --title "frg_engine, Metal2 and Metal3 with their fill in a stretch of logic" --out doc/images/fill_engine.png
	$(WINDOW_PICTURE) --gds $(PICTURE_TOP_GDS) --layers "126 134" --window 500,0,800,150 \
	  --title "frg_top, TopMetal1 and TopMetal2 with their fill at VSS_tap_south0" --out doc/images/fill_top.png

decap-picture:
	$(WINDOW_PICTURE) --gds $(PICTURE_ENGINE_GDS) --layers "1 5 8" --window 900,380,930,395 \
	  --title "frg_engine, Activ, GatPoly and Metal1 of its rows, decap among the logic" \
	  --out doc/images/decap_engine.png

# The overflow of the routing stage's global route after the tree, by
# group of nets. The map of release 1.6 stays as the map before.
.PHONY: congestion-groups-map
congestion-groups-map:
	$(MAKE) --no-print-directory top-congestion-groups
	cp $(BUILD)/top/reports/congestion_groups.png doc/images/congestion_groups_top_after.png

# Congestion maps of the top from the routing stage's congestion report,
# on one colour scale: this build's layout after, and an earlier layout
# before. The map before is drawn only where it is missing, or from
# CONGESTION_BEFORE_REPORT and CONGESTION_BEFORE_DEF when they are given,
# so that a release keeps the map of the release before it.
CONGESTION_LEFS = $(ENGINE_VIEWS)/frg_engine.lef $(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef
CONGESTION_MAP = python3 scripts/congestion_map.py $(addprefix --lef ,$(CONGESTION_LEFS)) --peak 160
CONGESTION_TITLE ?= frg_top: global route of the routing stage
CONGESTION_BEFORE_REPORT ?=
CONGESTION_BEFORE_DEF ?=
CONGESTION_BEFORE_TITLE ?= frg_top, the layout before: global route of the routing stage
CONGESTION_BAD ?= $(BUILD)/congestion_bad

.PHONY: congestion-maps congestion-maps-bad
congestion-maps:
	$(CONGESTION_MAP) --report $(CONGESTION_REPORT) --def $(PICTURE_ROUTED_DEF) \
	  --title "$(CONGESTION_TITLE)" --out doc/images/congestion_top_after.png
ifneq ($(CONGESTION_BEFORE_REPORT),)
	$(CONGESTION_MAP) --report $(CONGESTION_BEFORE_REPORT) --def $(CONGESTION_BEFORE_DEF) \
	  --title "$(CONGESTION_BEFORE_TITLE)" --out doc/images/congestion_top_before.png
else
	@if [ -f doc/images/congestion_top_before.png ]; then \
	  echo "congestion: doc/images/congestion_top_before.png is kept, CONGESTION_BEFORE_REPORT redraws it"; \
	else \
	  $(CONGESTION_MAP) --report $(CONGESTION_REPORT) --def $(PICTURE_ROUTED_DEF) \
	    --title "$(CONGESTION_BEFORE_TITLE)" --out doc/images/congestion_top_before.png; \
	fi
endif

# A missing report and a damaged one must fail
congestion-maps-bad:
	@mkdir -p $(CONGESTION_BAD)
	@if $(CONGESTION_MAP) --report $(CONGESTION_BAD)/missing.rpt --def $(PICTURE_ROUTED_DEF) \
	  --title missing --out $(CONGESTION_BAD)/missing.png; then \
	  echo "congestion: the map passed a missing report"; exit 1; fi
	sed 's/capacity:/capacity /' $(CONGESTION_REPORT) > $(CONGESTION_BAD)/damaged.rpt
	@if $(CONGESTION_MAP) --report $(CONGESTION_BAD)/damaged.rpt --def $(PICTURE_ROUTED_DEF) \
	  --title damaged --out $(CONGESTION_BAD)/damaged.png; then \
	  echo "congestion: the map passed a damaged report"; exit 1; fi
	@echo "congestion: the map failed a missing report and a damaged one, as it must"

# The overflow by group must fail on a damaged report and on nets that the
# net list lacks
CONGESTION_GROUPS = python3 scripts/congestion_groups.py --guides $(BUILD)/top/reports/6_route_tree.guide \
	--title bad --summary $(CONGESTION_BAD)/groups.txt --map $(CONGESTION_BAD)/groups.png
.PHONY: congestion-groups-bad
congestion-groups-bad:
	@mkdir -p $(CONGESTION_BAD)
	sed 's/capacity:/capacity /' $(BUILD)/top/reports/6_route_congestion_tree.rpt > $(CONGESTION_BAD)/tree_damaged.rpt
	@if $(CONGESTION_GROUPS) --report $(CONGESTION_BAD)/tree_damaged.rpt --nets $(BUILD)/top/reports/5_cts_nets.txt; then \
	  echo "congestion: the groups passed a damaged report"; exit 1; fi
	grep -v "^net [^ ]* logic " $(BUILD)/top/reports/5_cts_nets.txt > $(CONGESTION_BAD)/nets_short.txt
	@if $(CONGESTION_GROUPS) --report $(BUILD)/top/reports/6_route_congestion_tree.rpt --nets $(CONGESTION_BAD)/nets_short.txt; then \
	  echo "congestion: the groups passed a net list without the logic nets"; exit 1; fi
	@echo "congestion: the groups failed a damaged report and a short net list, as they must"

# Drop maps of every rail from the last sign-off runs, top level first
IR_MACRO_LEFS = $(ENGINE_PLATFORM)/lef/$(ENGINE_SRAM).lef $(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py $(addprefix --run ,$(IR_RUNS)) $(addprefix --lef ,$(IR_MACRO_LEFS)) \
	  --supply 1.2 --out doc/images

# The top's grid where the VSS taps cross the outer straps
TAP_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TAP_WINDOWS = south1=1790,-8,1990,50 south0=540,-8,740,50 north0=850,2044.12,1050,2102.12
.PHONY: tap-pictures
tap-pictures:
	@mkdir -p $(BUILD)/logs
	@for entry in $(TAP_WINDOWS); do \
	  tap=$${entry%%=*}; \
	  python3 scripts/tap_picture.py --def $(PICTURE_TOP_DEF) --tech-lef $(TAP_TECH_LEF) \
	    --window $${entry#*=} --title "frg_top, TopMetal1 pale, TopMetal2 full, at VSS_tap_$$tap" \
	    --out doc/images/taps_top_$$tap.png > $(BUILD)/logs/tap_picture.log 2>&1 \
	    || { grep -v "^Warning" $(BUILD)/logs/tap_picture.log; exit 1; }; \
	  grep "^taps: " $(BUILD)/logs/tap_picture.log; \
	done

# Every level from RTL to GDS, then sign-off and the own checks
.PHONY: signoff
signoff: views
	signoff run signoff/frg_engine.toml --release -j $(THREADS)
	signoff run signoff/frg_top.toml --release -j $(THREADS)
	$(MAKE) own-checks iso-netlist iso-bad views-bad fill-only fill-only-bad em droop hold-cells
	$(MAKE) pictures pictures-bad
