# Testbench runs: Verilator for the bench, poppy for four-state runs

SIM_DIR ?= $(BUILD)/bench
SRAM_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_FILES = rtl/frg_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
CELL_MODELS = tb/cells/sg13g2_and2_1.v tb/cells/sg13g2_slgcp_1.v
BENCH_FILES = model/frg_model_pkg.sv tb/frg_tb.sv
BENCH_RUNS = workload latency rules budget resets power mbist registers random+seed=1 random+seed=7
# Runs of a second build whose fault injectors reach into the SRAM models,
# which sign-off's bench may not do. This build also skews the MBIST status
# bits at the top's synchronizer by its RTL name (FRG_STATUS_SKEW), which
# sign-off's extra bench leaves out, since its mutant check has no such name.
FAULT_RUNS = memory_faults
FAULT_DIR = $(SIM_DIR)/faults
FAULT_DEFINE = -DFRG_MEMORY_FAULTS -DFRG_STATUS_SKEW
# Runs of a third build whose bench forces split captures inside the
# AXI4-Lite slave, which sign-off's bench may not do
RACE_RUNS = resets
RACE_DIR = $(SIM_DIR)/races
RACE_DEFINE = -DFRG_RESET_RACES
SIM_SEED ?= 1
SIM_TEST ?= registers

.PHONY: sim sim-build sim-four-state

$(SIM_DIR)/files.f: $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

$(SIM_DIR)/obj/Vfrg_tb: $(SIM_DIR)/files.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module frg_tb -Mdir $(SIM_DIR)/obj -f $(SIM_DIR)/files.f > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

$(FAULT_DIR)/obj/Vfrg_tb: $(SIM_DIR)/files.f
	@mkdir -p $(FAULT_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(FAULT_DEFINE) \
	  --top-module frg_tb -Mdir $(FAULT_DIR)/obj -f $(SIM_DIR)/files.f > $(FAULT_DIR)/build.log 2>&1 \
	  || { tail -30 $(FAULT_DIR)/build.log; exit 1; }

$(RACE_DIR)/obj/Vfrg_tb: $(SIM_DIR)/files.f
	@mkdir -p $(RACE_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(RACE_DEFINE) \
	  --top-module frg_tb -Mdir $(RACE_DIR)/obj -f $(SIM_DIR)/files.f > $(RACE_DIR)/build.log 2>&1 \
	  || { tail -30 $(RACE_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/Vfrg_tb $(FAULT_DIR)/obj/Vfrg_tb $(RACE_DIR)/obj/Vfrg_tb

# every run must end with BENCH PASS
sim: sim-build
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(FAULT_RUNS) $(addprefix races/,$(RACE_RUNS)); do \
	  args="+test=$$(echo $${run#races/} | sed 's/+/ +/g')"; \
	  log=$(SIM_DIR)/$$(echo $$run | tr '+=/' '___').log; \
	  program=$(SIM_DIR)/obj/Vfrg_tb; \
	  case " $(FAULT_RUNS) " in *" $$run "*) program=$(FAULT_DIR)/obj/Vfrg_tb ;; esac; \
	  case $$run in races/*) program=$(RACE_DIR)/obj/Vfrg_tb ;; esac; \
	  t0=$$(date +%s.%N); \
	  timeout 600 $$program $$args +period_ns=8.333 > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $$log | grep -E 'BENCH (PASS|FAIL)' | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL (no verdict)"; \
	  grep -q 'BENCH FAIL' $$log && result="BENCH FAIL"; \
	  printf 'sim: %-22s %-10s %6.1f s  %s\n' "$$run" "$$result" $$(echo "$$t1 - $$t0" | bc) "$$(grep FIGURE $$log | tr '\n' ' ')"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	echo "sim: total $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# one run in the four-state simulator
sim-four-state: $(SIM_DIR)/files.f
	poppy sim -DFUNCTIONAL $(if $(filter $(SIM_TEST),$(FAULT_RUNS)),$(FAULT_DEFINE)) \
	  $(if $(filter $(SIM_TEST),$(RACE_RUNS)),$(RACE_DEFINE)) -f $(SIM_DIR)/files.f \
	  --top frg_tb --seed $(SIM_SEED) --threads $(THREADS) \
	  +test=$(SIM_TEST) +seed=$(SIM_SEED) +period_ns=8.333 > $(SIM_DIR)/poppy_$(SIM_TEST).log 2>&1; \
	status=$$?; grep -v warning $(SIM_DIR)/poppy_$(SIM_TEST).log; \
	[ $$status -eq 0 ] && grep -v '^poppy: ' $(SIM_DIR)/poppy_$(SIM_TEST).log | tail -1 | grep -q 'BENCH PASS'

# four-state reset and isolation runs, which may look inside the design
ISO_FILES = tests/iso/frg_iso_tb.sv
ISO_DIR = $(SIM_DIR)/iso
FOUR_STATE_SIM = poppy sim -DFUNCTIONAL --seed $(SIM_SEED) --threads $(THREADS)

.PHONY: iso iso-reset iso-isolation

$(ISO_DIR)/files.f: $(RTL_FILES) $(CELL_MODELS) $(ISO_FILES)
	@mkdir -p $(ISO_DIR)
	@printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(ISO_FILES) > $@

iso-reset: $(ISO_DIR)/files.f
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" ISO_LOG_DIR=$(ISO_DIR) tests/iso/run.sh $(ISO_DIR)/files.f reset

iso-isolation: $(ISO_DIR)/files.f
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" ISO_LOG_DIR=$(ISO_DIR) tests/iso/run.sh $(ISO_DIR)/files.f isolation

iso: iso-reset iso-isolation

# the same runs on the final netlists, with the kit's cell models
ISO_TOP_NETLIST ?= $(BUILD)/top/7_final.v
ISO_ENGINE_NETLIST ?= $(BUILD)/engine/6_final.v
CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: iso-netlist

$(ISO_DIR)/netlist.f: $(ISO_TOP_NETLIST) $(ISO_ENGINE_NETLIST) $(ISO_FILES)
	@mkdir -p $(ISO_DIR)
	@printf '%s\n' $(CELL_LIBRARY_DIR)/sg13g2_udp.v $(CELL_LIBRARY_DIR)/sg13g2_stdcell.v $(SRAM_MODELS) \
	  $(ISO_ENGINE_NETLIST) $(ISO_TOP_NETLIST) $(ISO_FILES) > $@

iso-netlist: $(ISO_DIR)/netlist.f
	@mkdir -p $(ISO_DIR)/netlist
	@sha256sum $(ISO_ENGINE_NETLIST) $(ISO_TOP_NETLIST) | sed 's/^/iso: netlist /'
	FOUR_STATE_SIM="$(FOUR_STATE_SIM) -DISO_NETLIST -nospecify" ISO_LOG_DIR=$(ISO_DIR)/netlist \
	  tests/iso/run.sh $(ISO_DIR)/netlist.f reset
	FOUR_STATE_SIM="$(FOUR_STATE_SIM) -DISO_NETLIST -nospecify" ISO_LOG_DIR=$(ISO_DIR)/netlist \
	  tests/iso/run.sh $(ISO_DIR)/netlist.f isolation

# the isolation run must fail when test_mode opens the clamps in standby,
# on the RTL and on the final netlists, and fail on unknown verdicts
.PHONY: iso-bad
iso-bad: $(ISO_DIR)/files.f $(ISO_DIR)/netlist.f
	@mkdir -p $(ISO_DIR)/bad $(ISO_DIR)/netlist_bad
	@if FOUR_STATE_SIM="$(FOUR_STATE_SIM)" ISO_LOG_DIR=$(ISO_DIR)/bad \
	  tests/iso/run.sh $(ISO_DIR)/files.f isolation +leak_test_mode; then \
	  echo "iso: the isolation run passed with the clamps open"; exit 1; fi
	@grep -q "^ERROR cycle [0-9]*: vrd0_valid is unknown" $(ISO_DIR)/bad/iso_isolation.log \
	  || { echo "iso: the isolation run failed, but not on an unknown verdict"; exit 1; }
	@if FOUR_STATE_SIM="$(FOUR_STATE_SIM) -DISO_NETLIST -nospecify" ISO_LOG_DIR=$(ISO_DIR)/netlist_bad \
	  tests/iso/run.sh $(ISO_DIR)/netlist.f isolation +leak_test_mode; then \
	  echo "iso: the isolation run on the netlists passed with the clamps open"; exit 1; fi
	@grep -q "^ERROR cycle [0-9]*: vrd0_valid is unknown" $(ISO_DIR)/netlist_bad/iso_isolation.log \
	  || { echo "iso: the isolation run on the netlists failed, but not on an unknown verdict"; exit 1; }
	@echo "iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must"
