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
