# Supply droop after the clock edge (laypnr timing query, own scripts)

DROOP_OUT := $(BUILD)/droop
DROOP_LAYPNR = laypnr -threads $(THREADS) -exit
DROOP_ENGINE_RUN ?= $(BUILD)/signoff/frg_engine
DROOP_TOP_RUN ?= $(BUILD)/signoff/frg_top
DROOP_ENGINE_DEF ?= $(BUILD)/engine/7_fill.def
DROOP_TOP_DEF ?= $(BUILD)/top/8_fill.def
DROOP_ENGINE_DB ?= $(BUILD)/engine
DROOP_TOP_DB ?= $(BUILD)/top
DROOP_ENGINE_VIEWS ?= $(BUILD)/engine/fill_views

# The engines' power at the flood: sign-off's engine run, then the power
# runs of u_engine1 to u_engine3 that make em leaves
DROOP_ENGINE_POWER_RUNS ?= $(DROOP_ENGINE_RUN) $(foreach n,1 2 3,$(BUILD)/em/power_u_engine$(n))

# Tiles of the TopMetal1 strap pitch, 20 rows high
DROOP_TILE = 75 75.6

# The rail pair's 36 mV, shared between the levels as the static drop is
DROOP_ENGINE_BUDGET_MV = 9
DROOP_TOP_BUDGET_MV = 27

DROOP_KIT_LEFS = $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef $(ENGINE_PLATFORM)/lef/$(ENGINE_SRAM).lef
DROOP_TOP_LEFS = $(DROOP_KIT_LEFS) $(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef $(DROOP_ENGINE_VIEWS)/frg_engine.lef
DROOP_DECAP ?= $(DROOP_OUT)/decap_cap.csv

DROOP_ENGINE_ARGS = --level frg_engine --lef $(DROOP_KIT_LEFS) --supplies VDD --tile $(DROOP_TILE) \
	--timing $(DROOP_OUT)/frg_engine_timing.txt --decap $(DROOP_DECAP) --budget-mv $(DROOP_ENGINE_BUDGET_MV)
DROOP_TOP_ARGS = --level frg_top --def $(DROOP_TOP_DEF) --lef $(DROOP_TOP_LEFS) --run $(DROOP_TOP_RUN) \
	--supplies VDD VDD_SW --tile $(DROOP_TILE) --timing $(DROOP_OUT)/frg_top_timing.txt --decap $(DROOP_DECAP) \
	--engine-runs $(DROOP_ENGINE_POWER_RUNS) --engine-def $(DROOP_ENGINE_DEF) \
	--engine-timing $(DROOP_OUT)/frg_engine_timing.txt --budget-mv $(DROOP_TOP_BUDGET_MV) \
	--liberty $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ENGINE_PLATFORM)/lib/$(ENGINE_SRAM)_typ_1p20V_25C.lib

.PHONY: droop droop-timing droop-engine droop-top droop-bad decap-bad

droop: droop-engine droop-top droop-bad decap-bad
	@echo "droop: both levels inside their budgets, and every bad case failed"

$(DROOP_OUT)/decap_cap.csv: scripts/decap_cap.py
	@mkdir -p $(DROOP_OUT)
	python3 scripts/decap_cap.py --out $@ --work $(DROOP_OUT)/decap

droop-timing:
	@mkdir -p $(DROOP_OUT)/logs
	ENGINE_OUT=$(DROOP_ENGINE_DB) THREADS=$(THREADS) DROOP_SETTINGS=flow/engine/settings.tcl DROOP_STAGE=7_fill \
	  DROOP_CLOCK=clk DROOP_SDC=constraints/frg_engine_func.sdc DROOP_SPEF="$$(ls $(DROOP_ENGINE_RUN)/parasitics/typ_*.spef)" \
	  DROOP_OUT=$(DROOP_OUT)/frg_engine_timing.txt \
	  $(DROOP_LAYPNR) scripts/droop_timing.tcl > $(DROOP_OUT)/logs/engine_timing.log 2>&1 \
	  || { grep "droop_timing\|Error" $(DROOP_OUT)/logs/engine_timing.log | tail -5; exit 1; }
	TOP_OUT=$(DROOP_TOP_DB) ENGINE_VIEWS=$(DROOP_ENGINE_VIEWS) THREADS=$(THREADS) DROOP_SETTINGS=flow/top/settings.tcl \
	  DROOP_STAGE=8_fill DROOP_CLOCK=clk DROOP_SDC=constraints/frg_top_func.sdc \
	  DROOP_SPEF="$$(ls $(DROOP_TOP_RUN)/parasitics/typ_*.spef)" DROOP_OUT=$(DROOP_OUT)/frg_top_timing.txt \
	  $(DROOP_LAYPNR) scripts/droop_timing.tcl > $(DROOP_OUT)/logs/top_timing.log 2>&1 \
	  || { grep "droop_timing\|Error" $(DROOP_OUT)/logs/top_timing.log | tail -5; exit 1; }
	@grep -h "^droop_timing: " $(DROOP_OUT)/logs/engine_timing.log $(DROOP_OUT)/logs/top_timing.log

droop-engine: droop-timing $(DROOP_DECAP)
	python3 scripts/droop.py $(DROOP_ENGINE_ARGS) --def $(DROOP_ENGINE_DEF) --run $(DROOP_ENGINE_RUN) \
	  --engine-runs $(DROOP_ENGINE_POWER_RUNS) --report $(DROOP_OUT)/frg_engine.txt

droop-top: droop-timing $(DROOP_DECAP)
	python3 scripts/droop.py $(DROOP_TOP_ARGS) --report $(DROOP_OUT)/frg_top.txt

# Bad cases: the engine with the decap of one region taken out, and the
# engine's instance power with one line damaged. Each reads a copy of the
# engine run with its own instance power.
DROOP_BAD = $(DROOP_OUT)/bad
DROOP_BAD_REGION = x900 y226.8
DROOP_BAD_BOX = -v x0=900 -v y0=226.8 -v x1=975 -v y1=302.4

droop-bad: droop-timing $(DROOP_DECAP)
	@rm -rf $(DROOP_BAD) && mkdir -p $(DROOP_BAD)/no_decap/power $(DROOP_BAD)/damaged_power/power
	@for case in no_decap damaged_power; do \
	  cp $(DROOP_ENGINE_RUN)/report.json $(DROOP_BAD)/$$case/ || exit 1; \
	  ln -s $$(realpath $(DROOP_ENGINE_RUN)/ir) $(DROOP_BAD)/$$case/ir || exit 1; \
	done
	@awk $(DROOP_BAD_BOX) -v removed=$(DROOP_BAD)/no_decap/removed.txt -f tests/cases/droop_no_decap.awk \
	  $(DROOP_ENGINE_DEF) $(DROOP_ENGINE_DEF) > $(DROOP_BAD)/no_decap/7_fill.def
	@test -s $(DROOP_BAD)/no_decap/removed.txt || { echo "droop: FAIL the bad case took out no decap"; exit 1; }
	@awk -F '\t' 'NR == FNR { gone[$$1]; next } !($$1 in gone)' $(DROOP_BAD)/no_decap/removed.txt \
	  $(DROOP_ENGINE_RUN)/power/instances.tsv > $(DROOP_BAD)/no_decap/power/instances.tsv
	@if python3 scripts/droop.py $(DROOP_ENGINE_ARGS) --def $(DROOP_BAD)/no_decap/7_fill.def \
	  --run $(DROOP_BAD)/no_decap --engine-runs $(DROOP_BAD)/no_decap $(wordlist 2,9,$(DROOP_ENGINE_POWER_RUNS)) \
	  --report $(DROOP_BAD)/no_decap.txt > $(DROOP_BAD)/no_decap.log 2>&1; then \
	  echo "droop: FAIL the check passed a region with its decap taken out"; exit 1; fi
	@grep -q "^droop: FAIL frg_engine region $(DROOP_BAD_REGION): [0-9]* runs of 4 or more free sites hold no decap" \
	  $(DROOP_BAD)/no_decap.log \
	  || { echo "droop: FAIL the region without decap failed the check for another reason"; tail -3 $(DROOP_BAD)/no_decap.log; exit 1; }
	@echo "droop: the region without decap failed, as it must: $$(grep '^droop: FAIL frg_engine region $(DROOP_BAD_REGION)' $(DROOP_BAD)/no_decap.log)"
	@sed -f tests/cases/droop_damaged_power.sed $(DROOP_ENGINE_RUN)/power/instances.tsv \
	  > $(DROOP_BAD)/damaged_power/power/instances.tsv
	@if cmp -s $(DROOP_ENGINE_RUN)/power/instances.tsv $(DROOP_BAD)/damaged_power/power/instances.tsv; then \
	  echo "droop: FAIL the bad case damaged no line"; exit 1; fi
	@if python3 scripts/droop.py $(DROOP_ENGINE_ARGS) --def $(DROOP_ENGINE_DEF) --run $(DROOP_BAD)/damaged_power \
	  --engine-runs $(DROOP_BAD)/damaged_power $(wordlist 2,9,$(DROOP_ENGINE_POWER_RUNS)) \
	  --report $(DROOP_BAD)/damaged_power.txt > $(DROOP_BAD)/damaged_power.log 2>&1; then \
	  echo "droop: FAIL the check passed a power file with a damaged line"; exit 1; fi
	@grep -q "^droop: FAIL .*instances.tsv line [0-9]* cannot be read" $(DROOP_BAD)/damaged_power.log \
	  || { echo "droop: FAIL the damaged line failed the check for another reason"; tail -3 $(DROOP_BAD)/damaged_power.log; exit 1; }
	@echo "droop: the damaged power file failed, as it must: $$(grep '^droop: FAIL' $(DROOP_BAD)/damaged_power.log)"

# Bad cases of the decap capacitance: the kit's simulation netlist with the
# larger decap's NMOS line cut short, which must fail as unreadable, and a
# run-time copy of the device models with the typical thin oxide tripled,
# which must fail the oxide cross-check. Neither copy leaves build/.
DECAP_BAD = $(DROOP_OUT)/decap_bad
DECAP_KIT_NETLIST = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
DECAP_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice

decap-bad:
	@rm -rf $(DECAP_BAD) && mkdir -p $(DECAP_BAD)
	@sed -f tests/cases/decap_cap_damaged_netlist.sed $(DECAP_KIT_NETLIST) > $(DECAP_BAD)/damaged.spice
	@if cmp -s $(DECAP_KIT_NETLIST) $(DECAP_BAD)/damaged.spice; then \
	  echo "decap: FAIL the bad case damaged no line of the netlist"; exit 1; fi
	@if python3 scripts/decap_cap.py --netlist $(DECAP_BAD)/damaged.spice --out $(DECAP_BAD)/damaged.csv \
	  --work $(DECAP_BAD)/damaged_work > $(DECAP_BAD)/damaged.log 2>&1; then \
	  echo "decap: FAIL the capacitance passed a damaged transistor line"; exit 1; fi
	@grep -q "^decap_cap: FAIL cannot parse the transistor line .* of sg13g2_decap_8" $(DECAP_BAD)/damaged.log \
	  || { echo "decap: FAIL the damaged netlist failed for another reason"; tail -3 $(DECAP_BAD)/damaged.log; exit 1; }
	@echo "decap: the damaged netlist failed, as it must: $$(grep '^decap_cap: FAIL' $(DECAP_BAD)/damaged.log)"
	@cp -r $(DECAP_KIT_MODELS) $(DECAP_BAD)/models
	@sed -i -f tests/cases/decap_cap_thick_oxide.sed $(DECAP_BAD)/models/models/cornerMOSlv.lib
	@if cmp -s $(DECAP_KIT_MODELS)/models/cornerMOSlv.lib $(DECAP_BAD)/models/models/cornerMOSlv.lib; then \
	  echo "decap: FAIL the bad case changed no oxide"; exit 1; fi
	@if python3 scripts/decap_cap.py --models $(DECAP_BAD)/models --out $(DECAP_BAD)/thick.csv \
	  --work $(DECAP_BAD)/thick_work > $(DECAP_BAD)/thick.log 2>&1; then \
	  echo "decap: FAIL the capacitance passed a tripled oxide"; exit 1; fi
	@grep -q "^decap_cap: FAIL sg13g2_decap_8 typical: simulated .* beyond a factor of" $(DECAP_BAD)/thick.log \
	  || { echo "decap: FAIL the tripled oxide failed for another reason"; tail -3 $(DECAP_BAD)/thick.log; exit 1; }
	@echo "decap: the tripled oxide failed, as it must: $$(grep '^decap_cap: FAIL' $(DECAP_BAD)/thick.log)"
