# Own checks: scan shift and capture (laypnr, poppy), flat timing and clock trees (laypnr)

CHECK_OUT := $(BUILD)/checks
CHECK_LAYPNR = laypnr -threads $(THREADS) -exit

# The final netlists, as the isolation runs take them, with each layout's
# DEF beside its netlist
CHECK_ENGINE_NETLIST ?= $(ISO_ENGINE_NETLIST)
CHECK_TOP_NETLIST ?= $(ISO_TOP_NETLIST)
CHECK_ENGINE_DEF = $(basename $(CHECK_ENGINE_NETLIST)).def
CHECK_TOP_DEF = $(basename $(CHECK_TOP_NETLIST)).def
CHECK_ENGINE_VIEWS ?= $(ENGINE_VIEWS)

# Parasitics of a layout at a corner: signoff's newest extraction when it is
# newer than the DEF or was made from the same DEF, else the flow's own
# Arguments: level folder, DEF, corner (slow or fast), design.
check_spef = $(or $(shell for spef in $$(ls -t $(1)/signoff*/parasitics/$(3)_*.spef \
	$(1)/signoff*/*/parasitics/$(3)_*.spef $(BUILD)/signoff/$(4)/parasitics/$(3)_*.spef 2>/dev/null); do \
	  layout=$$(dirname $$(dirname $$spef))/layout/final.def; \
	  if [ $$spef -nt $(2) ] || cmp -s $$layout $(2); then echo $$spef; break; fi; \
	done),$(basename $(2))_$(3).spef)

.PHONY: own-checks check-scan check-scan-bad check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad

own-checks: check-scan check-scan-bad check-capture check-capture-bad check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad
	@echo "checks: every own check passed, and each failed its bad input"

# Scan shift through every chain of both levels
SCAN_ENV = ROUTER="$(CHECK_LAYPNR)" \
	SIMULATOR="poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 --top scan_shift_tb -f" \
	CELL_LIBRARY_DIR=$(CELL_LIBRARY_DIR) SRAM_MODELS="$(SRAM_MODELS)"

check-scan:
	$(SCAN_ENV) sh scripts/scan_shift/run.sh engine $(CHECK_OUT)/scan $(CHECK_ENGINE_NETLIST)
	$(SCAN_ENV) sh scripts/scan_shift/run.sh top $(CHECK_OUT)/scan $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)

# A cut link and a swap must fail the measurement, a scan enable tied low the shift
SCAN_BAD = $(CHECK_OUT)/scan_bad
check-scan-bad:
	@for kind in cut swap enable; do \
	  sh scripts/scan_shift/break_chain.sh $$kind $(CHECK_ENGINE_NETLIST) $(SCAN_BAD)/engine_$$kind.v || exit 1; \
	  if $(SCAN_ENV) sh scripts/scan_shift/run.sh engine $(SCAN_BAD)/$$kind $(SCAN_BAD)/engine_$$kind.v \
	    > $(SCAN_BAD)/engine_$$kind.log 2>&1; then \
	    echo "checks: the scan check passed an engine with a $$kind link"; exit 1; fi; \
	  grep "FAIL" $(SCAN_BAD)/engine_$$kind.log | head -4; \
	done
	@grep -q "^chains: FAIL chain . breaks after" $(SCAN_BAD)/engine_cut.log
	@grep -q "^chains: FAIL the chains hold" $(SCAN_BAD)/engine_swap.log
	@grep -q "^SCAN FAIL" $(SCAN_BAD)/engine_enable.log
	@sh scripts/scan_shift/break_chain.sh swap $(CHECK_TOP_NETLIST) $(SCAN_BAD)/top_swap.v
	@if $(SCAN_ENV) sh scripts/scan_shift/run.sh top $(SCAN_BAD)/top_swap $(CHECK_ENGINE_NETLIST) $(SCAN_BAD)/top_swap.v \
	  > $(SCAN_BAD)/top_swap.log 2>&1; then \
	  echo "checks: the scan check passed a top with swapped links"; exit 1; fi
	@grep "FAIL" $(SCAN_BAD)/top_swap.log | head -4
	@echo "checks: the scan check failed every broken netlist, as it must"

# Flat timing of the filled top with every filled engine's netlist and the
# parasitics that take the fill as grounded metal, in the functional and the
# capture mode
CHECK_TOP_FILL_SPEF ?= $(BUILD)/top/8_fill
CHECK_ENGINE_FILL_SPEF ?= $(BUILD)/engine/7_fill
FLAT_ENV = THREADS=$(THREADS) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	FLAT_TOP_SPEF_SLOW=$(CHECK_TOP_FILL_SPEF)_slow.spef FLAT_TOP_SPEF_FAST=$(CHECK_TOP_FILL_SPEF)_fast.spef \
	FLAT_ENGINE_SPEF_SLOW=$(CHECK_ENGINE_FILL_SPEF)_slow.spef FLAT_ENGINE_SPEF_FAST=$(CHECK_ENGINE_FILL_SPEF)_fast.spef

FLAT_MODES := func capture
check-flat-timing:
	@for mode in $(FLAT_MODES); do \
	  mkdir -p $(CHECK_OUT)/flat/$$mode; \
	  echo "flat: $$mode mode"; \
	  $(FLAT_ENV) FLAT_SDC=constraints/frg_top_$$mode.sdc FLAT_REPORTS=$(CHECK_OUT)/flat/$$mode \
	    $(CHECK_LAYPNR) scripts/flat_timing.tcl > $(CHECK_OUT)/flat/$$mode/flat_timing.log 2>&1; \
	  status=$$?; grep "^flat: " $(CHECK_OUT)/flat/$$mode/flat_timing.log; [ $$status -eq 0 ] || exit 1; \
	done

# Half the clk period must fail on setup, capture with 0.2 ns of hold
# uncertainty on hold, and a missing engine SPEF at once
FLAT_BAD = $(CHECK_OUT)/flat_bad
check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	sed 's/-name clk -period 8.333/-name clk -period 4.167/' constraints/frg_top_func.sdc > $(FLAT_BAD)/frg_top_func_half.sdc
	@grep -q "period 4.167" $(FLAT_BAD)/frg_top_func_half.sdc
	@if $(FLAT_ENV) FLAT_SDC=$(FLAT_BAD)/frg_top_func_half.sdc FLAT_REPORTS=$(FLAT_BAD)/half \
	  $(CHECK_LAYPNR) scripts/flat_timing.tcl > $(FLAT_BAD)/half.log 2>&1; then \
	  echo "checks: flat timing passed half the clk period"; exit 1; fi
	@grep "^flat: worst\|FAIL" $(FLAT_BAD)/half.log
	@grep -q "^flat: FAIL setup slack" $(FLAT_BAD)/half.log
	sed 's/-hold 0.05 \[all_clocks\]/-hold 0.2 [all_clocks]/' constraints/frg_top_capture.sdc > $(FLAT_BAD)/frg_top_capture_hold.sdc
	@grep -q "hold 0.2 " $(FLAT_BAD)/frg_top_capture_hold.sdc
	@if $(FLAT_ENV) FLAT_SDC=$(FLAT_BAD)/frg_top_capture_hold.sdc FLAT_REPORTS=$(FLAT_BAD)/capture_hold \
	  $(CHECK_LAYPNR) scripts/flat_timing.tcl > $(FLAT_BAD)/capture_hold.log 2>&1; then \
	  echo "checks: flat timing passed capture with 0.2 ns of hold uncertainty"; exit 1; fi
	@grep "^flat: worst\|FAIL" $(FLAT_BAD)/capture_hold.log
	@grep -q "^flat: FAIL hold slack" $(FLAT_BAD)/capture_hold.log
	@if $(FLAT_ENV) FLAT_ENGINE_SPEF_SLOW=$(FLAT_BAD)/missing.spef FLAT_SDC=constraints/frg_top_func.sdc \
	  FLAT_REPORTS=$(FLAT_BAD)/missing $(CHECK_LAYPNR) scripts/flat_timing.tcl > $(FLAT_BAD)/missing.log 2>&1; then \
	  echo "checks: flat timing passed without an engine SPEF"; exit 1; fi
	@grep "FAIL" $(FLAT_BAD)/missing.log
	@echo "checks: flat timing failed all three bad inputs, as it must"

# Clock trees of both levels at both corners
CLOCK_ENV = THREADS=$(THREADS) CLOCK_ENGINE_VIEWS=$(CHECK_ENGINE_VIEWS) CLOCK_REPORTS=$(CHECK_OUT)/clocks

check-clocks:
	@mkdir -p $(CHECK_OUT)/clocks
	@for corner in slow fast; do \
	  $(CLOCK_ENV) CLOCK_LEVEL=engine CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_ENGINE_DEF) \
	    CLOCK_SDC=constraints/frg_engine_func.sdc \
	    CLOCK_SPEF=$$(test $$corner = slow && echo $(call check_spef,$(BUILD)/engine,$(CHECK_ENGINE_DEF),slow,frg_engine) \
	      || echo $(call check_spef,$(BUILD)/engine,$(CHECK_ENGINE_DEF),fast,frg_engine)) \
	    $(CHECK_LAYPNR) scripts/clock_report.tcl > $(CHECK_OUT)/clocks/engine_$$corner.log 2>&1; \
	  status=$$?; grep "^clocks: " $(CHECK_OUT)/clocks/engine_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	  $(CLOCK_ENV) CLOCK_LEVEL=top CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_TOP_DEF) \
	    CLOCK_SDC=constraints/frg_top_func.sdc \
	    CLOCK_SPEF=$$(test $$corner = slow && echo $(call check_spef,$(BUILD)/top,$(CHECK_TOP_DEF),slow,frg_top) \
	      || echo $(call check_spef,$(BUILD)/top,$(CHECK_TOP_DEF),fast,frg_top)) \
	    $(CHECK_LAYPNR) scripts/clock_report.tcl > $(CHECK_OUT)/clocks/top_$$corner.log 2>&1; \
	  status=$$?; grep "^clocks: " $(CHECK_OUT)/clocks/top_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# A register moved onto the clk port's net must fail as a missing tree
CLOCK_BAD = $(CHECK_OUT)/clocks_bad
check-clocks-bad:
	@mkdir -p $(CLOCK_BAD)
	awk 'FNR == NR { if (pin == "" && /^    - clknet_leaf/ && match($$0, /\( [^ ]+ CLK \)/)) pin = substr($$0, RSTART, RLENGTH); next } \
	  pin != "" && !moved && /^    - clknet_leaf/ && index($$0, pin) { sub(/\( [^ ]+ CLK \) /, ""); moved = 1 } \
	  /^    - clk \( PIN clk \)/ { sub(/\( PIN clk \)/, "( PIN clk ) " pin) } { print }' \
	  $(CHECK_ENGINE_DEF) $(CHECK_ENGINE_DEF) > $(CLOCK_BAD)/engine_untreed.def
	@diff $(CHECK_ENGINE_DEF) $(CLOCK_BAD)/engine_untreed.def | grep -c "^>" | grep -q "^2$$" \
	  || { echo "checks: the register was not moved onto the clk net"; exit 1; }
	@if $(CLOCK_ENV) CLOCK_REPORTS=$(CLOCK_BAD) CLOCK_LEVEL=engine CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_BAD)/engine_untreed.def \
	  CLOCK_SDC=constraints/frg_engine_func.sdc CLOCK_SPEF=$(call check_spef,$(BUILD)/engine,$(CHECK_ENGINE_DEF),slow,frg_engine) \
	  $(CHECK_LAYPNR) scripts/clock_report.tcl > $(CLOCK_BAD)/engine_untreed.log 2>&1; then \
	  echo "checks: the clock report passed a register on the clk port"; exit 1; fi
	@grep "FAIL" $(CLOCK_BAD)/engine_untreed.log
	@grep -q "driven straight from the clk port" $(CLOCK_BAD)/engine_untreed.log
	@echo "checks: the clock report failed the register without a tree, as it must"
	@if $(CLOCK_ENV) CLOCK_REPORTS=$(CLOCK_BAD) CLOCK_LEVEL=top CLOCK_CORNER=slow CLOCK_DEF=$(CHECK_TOP_DEF) \
	  CLOCK_SDC=tests/cases/top_aclk_late.sdc CLOCK_SPEF=$(call check_spef,$(BUILD)/top,$(CHECK_TOP_DEF),slow,frg_top) \
	  $(CHECK_LAYPNR) scripts/clock_report.tcl > $(CLOCK_BAD)/top_aclk_late.log 2>&1; then \
	  echo "checks: the clock report passed an aclk 1.5 ns late"; exit 1; fi
	@grep -q "FAIL top slow: clk and aclk differ" $(CLOCK_BAD)/top_aclk_late.log
	@echo "checks: the clock report failed the late aclk, as it must"
