# Hand-off constraints: written and timed by laypnr

HANDOFF_SDC_OUT := $(BUILD)/handoff_sdc
HANDOFF_SDC_LAYPNR = laypnr -threads $(THREADS) -exit
HANDOFF_SDC_ENV = ENGINE_OUT=$(BUILD)/engine TOP_OUT=$(BUILD)/top ENGINE_VIEWS=$(ENGINE_VIEWS) THREADS=$(THREADS)
HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_SDC_MODES := engine:func engine:shift top:func top:isolated top:shift
HANDOFF_SDC_NAMES := $(foreach entry,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	frg_$(subst :,_,$(entry))_$(corner)))
HANDOFF_SDC_FILES := $(addprefix $(HANDOFF_SDC_OUT)/,$(addsuffix .sdc,$(HANDOFF_SDC_NAMES)))
HANDOFF_SDC_COMMIT = $$(git describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad

# One session a level, mode and corner, on the final database and its parasitics
handoff-sdc: $(HANDOFF_SDC_OUT)/done
$(HANDOFF_SDC_OUT)/done: $(BUILD)/engine/6_final_slow.spef $(BUILD)/top/7_final_slow.spef \
	scripts/handoff_sdc.tcl scripts/handoff_sdc.py $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_SDC_OUT)/raw
	@for entry in $(HANDOFF_SDC_MODES); do \
	  level=$${entry%%:*}; mode=$${entry#*:}; \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    name=frg_$${level}_$${mode}_$$corner; \
	    $(HANDOFF_SDC_ENV) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_RAW=$(HANDOFF_SDC_OUT)/raw/$$name.sdc $(HANDOFF_SDC_LAYPNR) scripts/handoff_sdc.tcl \
	      > $(HANDOFF_SDC_OUT)/raw/$$name.log 2>&1 \
	      || { tail -20 $(HANDOFF_SDC_OUT)/raw/$$name.log; exit 1; }; \
	    python3 scripts/handoff_sdc.py compose --raw $(HANDOFF_SDC_OUT)/raw/$$name.sdc \
	      --facts $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts --source constraints/frg_$${level}_$$mode.sdc \
	      --commit "$(HANDOFF_SDC_COMMIT)" --out $(HANDOFF_SDC_OUT)/$$name.sdc || exit 1; \
	  done; \
	done
	touch $@

# Time each routed level with the project's constraints and with the hand-off
# constraints read from the hand-off folder and the kit alone
HANDOFF_SDC_TOLERANCE ?= 0.001
handoff_sdc_session = $(HANDOFF_SDC_ENV) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SOURCE=$(4) \
	CHECK_HANDOFF=$(HANDOFF) CHECK_SDC=$(5) CHECK_RESULTS=$(6) \
	$(HANDOFF_SDC_LAYPNR) scripts/handoff_sdc_check.tcl > $(6).log 2>&1 || { tail -20 $(6).log; exit 1; }

handoff-sdc-check:
	@mkdir -p $(HANDOFF_SDC_OUT)/check
	python3 scripts/handoff_sdc.py check $(wildcard $(HANDOFF)/frg_engine/*.sdc $(HANDOFF)/frg_top/*.sdc)
	@test $$(ls $(HANDOFF)/frg_engine/*.sdc $(HANDOFF)/frg_top/*.sdc | wc -l) -eq $(words $(HANDOFF_SDC_NAMES)) \
	  || { echo "handoff: FAIL the hand-off holds not exactly $(words $(HANDOFF_SDC_NAMES)) constraint files"; exit 1; }
	@faults=0; for entry in $(HANDOFF_SDC_MODES); do \
	  level=$${entry%%:*}; mode=$${entry#*:}; \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    name=frg_$${level}_$${mode}_$$corner; results=$(HANDOFF_SDC_OUT)/check/$$name; \
	    $(call handoff_sdc_session,$$level,$$mode,$$corner,project,,$$results.project); \
	    $(call handoff_sdc_session,$$level,$$mode,$$corner,handoff,$(HANDOFF)/frg_$$level/$$name.sdc,$$results.handoff); \
	    python3 scripts/handoff_sdc.py compare --tolerance $(HANDOFF_SDC_TOLERANCE) --label "frg_$$level $$mode $$corner" \
	      $$results.project $$results.handoff || faults=$$((faults + 1)); \
	  done; \
	done; \
	if [ $$faults -ne 0 ]; then echo "handoff: FAIL $$faults of the hand-off constraint files time otherwise"; exit 1; fi
	@echo "handoff: every hand-off constraint file times its level as the project's constraints do"

# A budget counted from the clock port, a dropped exception and a project
# constraint file must each fail
HANDOFF_SDC_BAD = $(HANDOFF_SDC_OUT)/bad
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_SDC_BAD)
	@for entry in budget_from_port:engine:func:descriptors exception_dropped:top:func:resets; do \
	  case=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; rest=$${rest#*:}; mode=$${rest%%:*}; group=$${rest#*:}; \
	  name=frg_$${level}_$${mode}_slow; results=$(HANDOFF_SDC_BAD)/$$case; \
	  sed -f tests/cases/handoff_$$case.sed $(HANDOFF)/frg_$$level/$$name.sdc > $(HANDOFF_SDC_BAD)/$$case.sdc; \
	  if cmp -s $(HANDOFF)/frg_$$level/$$name.sdc $(HANDOFF_SDC_BAD)/$$case.sdc; then \
	    echo "handoff: FAIL the case $$case changed nothing"; exit 1; fi; \
	  $(call handoff_sdc_session,$$level,$$mode,slow,project,,$$results.project); \
	  $(call handoff_sdc_session,$$level,$$mode,slow,handoff,$(HANDOFF_SDC_BAD)/$$case.sdc,$$results.handoff); \
	  if python3 scripts/handoff_sdc.py compare --label "$$case" $$results.project $$results.handoff > $$results.txt; then \
	    echo "handoff: FAIL the check passed the case $$case"; exit 1; fi; \
	  grep "FAIL $$case $$group " $$results.txt || { echo "handoff: FAIL the case $$case failed elsewhere than $$group"; \
	    cat $$results.txt; exit 1; }; \
	done
	@if python3 scripts/handoff_sdc.py check constraints/frg_top_func.sdc > $(HANDOFF_SDC_BAD)/plain.txt; then \
	  echo "handoff: FAIL the plain check passed the project's own constraints"; exit 1; fi
	@grep -c "FAIL" $(HANDOFF_SDC_BAD)/plain.txt | sed 's/^/handoff: the plain check found faults in the project constraints: /'
	@echo "handoff: the check failed a budget counted from the clock port, a dropped exception and an unplain file, as it must"
