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
