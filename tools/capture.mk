# Scan capture run (laypnr, poppy): final netlists against the synthesized ones

CAPTURE_OUT = $(CHECK_OUT)/capture
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 128
CAPTURE_ENGINE_REFERENCE ?= $(BUILD)/engine/synth/synth.v
CAPTURE_TOP_REFERENCE ?= $(BUILD)/top/synth/synth.v

# poppy's -v lets the reference's own flop models stand before the kit's
CAPTURE_ENV = ROUTER="$(CHECK_LAYPNR)" \
	SIMULATOR="poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 --top capture_tb -f" \
	LIBRARY_OPTION=-v CELL_LIBRARY_DIR=$(CELL_LIBRARY_DIR) SRAM_MODELS="$(SRAM_MODELS)" \
	CAPTURE_SEED=$(CAPTURE_SEED) CAPTURE_PATTERNS=$(CAPTURE_PATTERNS)

.PHONY: check-capture check-capture-bad

check-capture:
	@sha256sum $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) $(CAPTURE_ENGINE_REFERENCE) $(CAPTURE_TOP_REFERENCE) \
	  | sed 's/^/capture: netlist /'
	REFERENCE_NETLISTS=$(CAPTURE_ENGINE_REFERENCE) $(CAPTURE_ENV) \
	  sh scripts/scan_capture/run.sh engine $(CAPTURE_OUT) $(CHECK_ENGINE_NETLIST)
	REFERENCE_NETLISTS="$(CAPTURE_ENGINE_REFERENCE) $(CAPTURE_TOP_REFERENCE)" $(CAPTURE_ENV) \
	  sh scripts/scan_capture/run.sh top $(CAPTURE_OUT) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)

# Each broken engine must fail, and for its own reason: a flop that takes its
# scan input and a shut clock gate on mismatches there alone, an open data
# input on an unknown, and a renamed flop on the name map
CAPTURE_BAD = $(CHECK_OUT)/capture_bad
CAPTURE_BAD_CASES = scan_enable_high gate_shut unknown_data renamed_flop
check-capture-bad:
	@mkdir -p $(CAPTURE_BAD)
	@for case in $(CAPTURE_BAD_CASES); do \
	  sed -f tests/cases/capture_run_$$case.sed $(CHECK_ENGINE_NETLIST) > $(CAPTURE_BAD)/engine_$$case.v || exit 1; \
	  if cmp -s $(CHECK_ENGINE_NETLIST) $(CAPTURE_BAD)/engine_$$case.v; then \
	    echo "capture: the $$case copy equals the engine's netlist"; exit 1; fi; \
	  echo "capture: $$case, log $(CAPTURE_BAD)/$$case.log"; \
	  if REFERENCE_NETLISTS=$(CAPTURE_ENGINE_REFERENCE) $(CAPTURE_ENV) \
	    sh scripts/scan_capture/run.sh engine $(CAPTURE_BAD)/$$case $(CAPTURE_BAD)/engine_$$case.v \
	    > $(CAPTURE_BAD)/$$case.log 2>&1; then \
	    echo "capture: the run passed the $$case engine"; exit 1; fi; \
	  grep "FAIL" $(CAPTURE_BAD)/$$case.log | head -3; \
	done
	@test -s $(CAPTURE_BAD)/scan_enable_high/engine.mismatches \
	  && test "$$(cut -d' ' -f1 $(CAPTURE_BAD)/scan_enable_high/engine.mismatches | sort -u)" = 'u_merge.time_local[5]$$_DFF_P_' \
	  || { echo "capture: the scan_enable_high engine did not fail on its flop alone"; exit 1; }
	@test -s $(CAPTURE_BAD)/gate_shut/engine.mismatches \
	  && test "$$(cut -d' ' -f2 $(CAPTURE_BAD)/gate_shut/engine.mismatches | sort -u)" = 'u_merge.u_stage_gate.u_cell' \
	  || { echo "capture: the gate_shut engine did not fail on the flops behind its gate alone"; exit 1; }
	@grep -q "^CAPTURE FAIL: 0 mismatches, [1-9][0-9]* unknown unloaded, 0 unknown in the reference, 0 unmapped" \
	  $(CAPTURE_BAD)/unknown_data/engine_reference.log \
	  && test "$$(grep -o 'pattern [0-9]* [^ ]* unloaded unknown' $(CAPTURE_BAD)/unknown_data/engine_reference.log | cut -d' ' -f3 | sort -u)" \
	    = 'u_merge.threshold[3]$$_DFF_P_' \
	  || { echo "capture: the unknown_data engine did not fail on its unknown flop alone"; exit 1; }
	@grep -qF 'flop u_store.vrd_valid_renamed of the final netlist has no register in the reference' \
	  $(CAPTURE_BAD)/renamed_flop/engine_reference.log \
	  && grep -qF 'register u_store.vrd_valid$$_DFF_PP0_ of the reference is neither chained nor masked' \
	  $(CAPTURE_BAD)/renamed_flop/engine_reference.log \
	  || { echo "capture: the renamed_flop engine did not fail on the name map"; exit 1; }
	@echo "capture: the run failed every broken engine, each for its own reason, as it must"
