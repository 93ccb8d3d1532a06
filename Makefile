# Chugach-FRG build

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make sim          testbench runs on the RTL"
	@echo "make engine       frg_engine from RTL to GDS and views"
	@echo "make top          frg_top from RTL to GDS"
	@echo "make views        hand-off views of both levels"
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level from a clean checkout, then sign-off"

# tool rules, one include per flow
-include tools/sim.mk
-include tools/engine.mk
-include tools/top.mk
-include tools/checks.mk

# CI: lock, design and testbench checks, then each level's flow checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci: ci-signoff engine-ci top-ci

ci-signoff:
	@echo "ci: sign-off checks $(SIGNOFF_CI_CHECKS) of frg_top"
	signoff run signoff/frg_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci/frg_top

# Hand-off views of both levels, gathered from the final stages
HANDOFF := $(BUILD)/handoff

.PHONY: views
views: engine top top-views
	@mkdir -p $(HANDOFF)/frg_engine $(HANDOFF)/frg_top
	cp $(BUILD)/engine/6_final.gds $(HANDOFF)/frg_engine/frg_engine.gds
	cp $(BUILD)/engine/6_final.v $(HANDOFF)/frg_engine/frg_engine.v
	cp $(BUILD)/engine/6_final.spef $(HANDOFF)/frg_engine/frg_engine.spef
	cp $(BUILD)/engine/views/frg_engine.lef $(BUILD)/engine/views/frg_engine_*.lib $(HANDOFF)/frg_engine/
	cp constraints/frg_engine_*.sdc $(HANDOFF)/frg_engine/
	cp $(BUILD)/top/7_final.gds $(HANDOFF)/frg_top/frg_top.gds
	cp $(BUILD)/top/7_final.v $(HANDOFF)/frg_top/frg_top.v
	cp $(BUILD)/top/7_final.spef $(HANDOFF)/frg_top/frg_top.spef
	cp $(BUILD)/top/views/frg_top.lef $(BUILD)/top/views/frg_top_*.lib $(HANDOFF)/frg_top/
	cp constraints/frg_top_*.sdc upf/frg_top.upf $(HANDOFF)/frg_top/
	@echo "views: hand-off views in $(HANDOFF)"

# Every level from RTL to GDS, then sign-off and the own checks
.PHONY: signoff
signoff: views
	signoff run signoff/frg_engine.toml -j $(THREADS)
	signoff run signoff/frg_top.toml -j $(THREADS)
	$(MAKE) own-checks iso-netlist
