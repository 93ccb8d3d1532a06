# Electromigration of both supply grids (laypnr queries, own scripts)
#
# Reads the whole sign-off runs of both levels (their drop runs' segment
# currents and their power), the final filled databases' supply wiring, and
# the kit's current limits, and judges every supply wire and via array at
# 1.25 times the flood power; then bounds the busiest signal and clock
# wires. The bad cases must fail. Needs both levels' whole sign-off runs.

EM_OUT := $(BUILD)/em
EM_LAYPNR = laypnr -threads $(THREADS) -exit
EM_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_ENGINE_RUN ?= $(BUILD)/signoff/frg_engine
EM_TOP_RUN ?= $(BUILD)/signoff/frg_top
EM_ENGINE_NETS = VDD VSS
EM_TOP_NETS = VDD VDD_SW VSS
EM_SIGNAL_COUNT = 100

# Sign-off's engine configuration simulates the engine at dut.u_engine0.
# The power of the other three at the flood comes from sign-off's power
# check on copies of that configuration that name each of them, so that
# the currents can be scaled to the engine that draws the most.
EM_OTHER_ENGINES = 1 2 3
EM_ENGINE_POWER_RUNS = $(EM_ENGINE_RUN) $(foreach n,$(EM_OTHER_ENGINES),$(EM_OUT)/power_u_engine$(n))

.PHONY: em em-engines em-wiring em-grid em-signal em-bad

em: em-engines em-wiring em-grid em-signal em-bad
	@echo "em: both levels' grids and signal bounds pass, and every bad case failed"

em-engines:
	@mkdir -p $(EM_OUT)
	@for n in $(EM_OTHER_ENGINES); do \
	  sed 's/"dut\.u_engine0"/"dut.u_engine'$$n'"/' designs/frg_engine.json > $(EM_OUT)/frg_engine_u_engine$$n.json; \
	  grep -q '"dut.u_engine'$$n'"' $(EM_OUT)/frg_engine_u_engine$$n.json || { echo "em: FAIL no bench instance to rename"; exit 1; }; \
	  sed 's|^design = .*|design = "$(EM_OUT)/frg_engine_u_engine'$$n'.json"|' signoff/frg_engine.toml > $(EM_OUT)/frg_engine_u_engine$$n.toml; \
	done
	@for n in $(EM_OTHER_ENGINES); do \
	  signoff run $(EM_OUT)/frg_engine_u_engine$$n.toml --only power -j $(THREADS) \
	    --out $(EM_OUT)/power_u_engine$$n > $(EM_OUT)/power_u_engine$$n.log 2>&1 & \
	done; wait
	@for n in $(EM_OTHER_ENGINES); do \
	  grep -q "^PASS  power" $(EM_OUT)/power_u_engine$$n.log || { tail -5 $(EM_OUT)/power_u_engine$$n.log; exit 1; }; \
	  echo "em: u_engine$$n $$(grep '^figures:' $(EM_OUT)/power_u_engine$$n.log)"; \
	done

em-wiring:
	@mkdir -p $(EM_OUT)/logs
	EM_DB=$(BUILD)/engine/7_fill.odb EM_NETS="$(EM_ENGINE_NETS)" EM_OUT=$(EM_OUT)/frg_engine_wiring.txt \
	  $(EM_LAYPNR) scripts/em_wiring.tcl > $(EM_OUT)/logs/engine_wiring.log 2>&1 \
	  || { tail -5 $(EM_OUT)/logs/engine_wiring.log; exit 1; }
	EM_DB=$(BUILD)/top/8_fill.odb EM_NETS="$(EM_TOP_NETS)" EM_OUT=$(EM_OUT)/frg_top_wiring.txt \
	  $(EM_LAYPNR) scripts/em_wiring.tcl > $(EM_OUT)/logs/top_wiring.log 2>&1 \
	  || { tail -5 $(EM_OUT)/logs/top_wiring.log; exit 1; }
	@grep -h "^em_wiring: " $(EM_OUT)/logs/engine_wiring.log $(EM_OUT)/logs/top_wiring.log

em-grid:
	python3 scripts/em.py --level frg_engine --run $(EM_ENGINE_RUN) --wiring $(EM_OUT)/frg_engine_wiring.txt \
	  --tech-lef $(EM_TECH_LEF) --nets $(EM_ENGINE_NETS) --engine-runs $(EM_ENGINE_POWER_RUNS) \
	  --report $(EM_OUT)/frg_engine.txt
	python3 scripts/em.py --level frg_top --run $(EM_TOP_RUN) --wiring $(EM_OUT)/frg_top_wiring.txt \
	  --tech-lef $(EM_TECH_LEF) --nets $(EM_TOP_NETS) --engine-runs $(EM_ENGINE_POWER_RUNS) \
	  --report $(EM_OUT)/frg_top.txt

em-signal:
	@mkdir -p $(EM_OUT)/logs
	$(ENGINE_ENV) EM_SETTINGS=flow/engine/settings.tcl EM_STAGE=7_fill EM_COUNT=$(EM_SIGNAL_COUNT) \
	  EM_SPEF=$$(ls $(EM_ENGINE_RUN)/parasitics/typ_*.spef) EM_ACTIVITY=$(EM_ENGINE_RUN)/activity/activity.tcl \
	  EM_OUT=$(EM_OUT)/frg_engine_signal_nets.txt \
	  $(EM_LAYPNR) scripts/em_signal.tcl > $(EM_OUT)/logs/engine_signal.log 2>&1 \
	  || { grep "em_signal\|Error" $(EM_OUT)/logs/engine_signal.log | tail -5; exit 1; }
	$(TOP_ENV) EM_SETTINGS=flow/top/settings.tcl EM_STAGE=8_fill EM_COUNT=$(EM_SIGNAL_COUNT) \
	  EM_SPEF=$$(ls $(EM_TOP_RUN)/parasitics/typ_*.spef) EM_ACTIVITY=$(EM_TOP_RUN)/activity/activity.tcl \
	  EM_OUT=$(EM_OUT)/frg_top_signal_nets.txt \
	  $(EM_LAYPNR) scripts/em_signal.tcl > $(EM_OUT)/logs/top_signal.log 2>&1 \
	  || { grep "em_signal\|Error" $(EM_OUT)/logs/top_signal.log | tail -5; exit 1; }
	python3 scripts/em_signal.py --level frg_engine --nets $(EM_OUT)/frg_engine_signal_nets.txt \
	  --tech-lef $(EM_TECH_LEF) --count $(EM_SIGNAL_COUNT) --report $(EM_OUT)/frg_engine_signal.txt
	python3 scripts/em_signal.py --level frg_top --nets $(EM_OUT)/frg_top_signal_nets.txt \
	  --tech-lef $(EM_TECH_LEF) --count $(EM_SIGNAL_COUNT) --report $(EM_OUT)/frg_top_signal.txt

# Bad cases: the top's wiring with the TopVia2 array under VSS_tap_north1
# cut to a single via, and the engine's VSS currents with one line damaged
EM_BAD = $(EM_OUT)/bad
em-bad:
	@rm -rf $(EM_BAD) && mkdir -p $(EM_BAD)/run/ir
	@awk -v net=VSS -v tap=VSS_tap_north1 -f tests/cases/em_tap_single_via.awk \
	  $(EM_OUT)/frg_top_wiring.txt $(EM_OUT)/frg_top_wiring.txt > $(EM_BAD)/frg_top_wiring.txt
	@if cmp -s $(EM_OUT)/frg_top_wiring.txt $(EM_BAD)/frg_top_wiring.txt; then \
	  echo "em: FAIL the bad case changed no via array"; exit 1; fi
	@if python3 scripts/em.py --level frg_top --run $(EM_TOP_RUN) --wiring $(EM_BAD)/frg_top_wiring.txt \
	  --tech-lef $(EM_TECH_LEF) --nets $(EM_TOP_NETS) --engine-runs $(EM_ENGINE_POWER_RUNS) \
	  --report $(EM_BAD)/frg_top.txt > $(EM_BAD)/tap_single_via.log 2>&1; then \
	  echo "em: FAIL the check passed a tap's via array cut to a single via"; exit 1; fi
	@grep -q "^em: FAIL VSS TopVia2: 1 via arrays over the kit's limit" $(EM_BAD)/tap_single_via.log \
	  || { echo "em: FAIL the single via failed the check for another reason"; tail -3 $(EM_BAD)/tap_single_via.log; exit 1; }
	@echo "em: the tap's via array cut to a single via failed, as it must: $$(grep '^em: FAIL VSS TopVia2' $(EM_BAD)/tap_single_via.log)"
	@cp $(EM_ENGINE_RUN)/report.json $(EM_BAD)/run/
	@for file in $(EM_ENGINE_RUN)/ir/*; do ln -s $$(realpath $$file) $(EM_BAD)/run/ir/; done
	@rm $(EM_BAD)/run/ir/VSS.current.csv
	@sed -f tests/cases/em_damaged_current.sed $(EM_ENGINE_RUN)/ir/VSS.current.csv > $(EM_BAD)/run/ir/VSS.current.csv
	@if cmp -s $(EM_ENGINE_RUN)/ir/VSS.current.csv $(EM_BAD)/run/ir/VSS.current.csv; then \
	  echo "em: FAIL the bad case damaged no line"; exit 1; fi
	@if python3 scripts/em.py --level frg_engine --run $(EM_BAD)/run --wiring $(EM_OUT)/frg_engine_wiring.txt \
	  --tech-lef $(EM_TECH_LEF) --nets $(EM_ENGINE_NETS) --engine-runs $(EM_BAD)/run $(wordlist 2,9,$(EM_ENGINE_POWER_RUNS)) \
	  --report $(EM_BAD)/frg_engine.txt > $(EM_BAD)/damaged_current.log 2>&1; then \
	  echo "em: FAIL the check passed a current file with a damaged line"; exit 1; fi
	@grep -q "^em: FAIL .*VSS.current.csv line [0-9]* cannot be read" $(EM_BAD)/damaged_current.log \
	  || { echo "em: FAIL the damaged line failed the check for another reason"; tail -3 $(EM_BAD)/damaged_current.log; exit 1; }
	@echo "em: the damaged current file failed, as it must: $$(grep '^em: FAIL' $(EM_BAD)/damaged_current.log)"
