# Hand-off constraints: written and timed by laypnr

HANDOFF_SDC_OUT := $(BUILD)/handoff_sdc
HANDOFF_SDC_LAYPNR = laypnr -threads $(THREADS) -exit
HANDOFF_SDC_ENV = ENGINE_OUT=$(BUILD)/engine TOP_OUT=$(BUILD)/top ENGINE_VIEWS=$(TOP_FILL_VIEWS) THREADS=$(THREADS)
HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_SDC_MODES := engine:func engine:shift engine:capture top:func top:isolated top:shift top:capture
HANDOFF_SDC_NAMES := $(foreach entry,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	frg_$(subst :,_,$(entry))_$(corner)))
HANDOFF_SDC_FILES := $(addprefix $(HANDOFF_SDC_OUT)/,$(addsuffix .sdc,$(HANDOFF_SDC_NAMES)))
HANDOFF_SDC_COMMIT = $$(git describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad

# One session a level, mode and corner, on the final database and its parasitics
handoff-sdc: $(HANDOFF_SDC_OUT)/done
$(HANDOFF_SDC_OUT)/done: $(BUILD)/engine/7_fill_slow.spef $(BUILD)/top/8_fill_slow.spef \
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

# A budget counted from the clock port, a dropped exception in the
# functional and in the capture mode and a project constraint file must
# each fail
HANDOFF_SDC_BAD = $(HANDOFF_SDC_OUT)/bad
HANDOFF_SDC_BAD_CASES := handoff_budget_from_port:engine:func:descriptors handoff_exception_dropped:top:func:resets \
	capture_timing_handoff_unbound:top:capture:resets
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_SDC_BAD)
	@for entry in $(HANDOFF_SDC_BAD_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; rest=$${rest#*:}; mode=$${rest%%:*}; group=$${rest#*:}; \
	  name=frg_$${level}_$${mode}_slow; results=$(HANDOFF_SDC_BAD)/$$case; \
	  sed -f tests/cases/$$case.sed $(HANDOFF)/frg_$$level/$$name.sdc > $(HANDOFF_SDC_BAD)/$$case.sdc; \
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
	@echo "handoff: the check failed a budget counted from the clock port, a dropped exception in two modes and an unplain file, as it must"

# Compare the router's timer with sign-off's on the routed levels
# Each level, mode and corner is timed twice, once in the router from the
# flow's database and once in sign-off's timer from what its own timing run
# read. Both give the clock arrival at the register that each timer picks
# for every budget. Sign-off's timing folders must come from an earlier run
# on the same layouts.
TIMER_OUT := $(BUILD)/timer_compare
TIMER_SIGNOFF_ENGINE ?= $(BUILD)/signoff/frg_engine
TIMER_SIGNOFF_TOP ?= $(BUILD)/signoff/frg_top
# A budget moves by the difference between the two registers. The bound
# keeps it within 2 ps of where sign-off counts it, under 1% of the thinnest
# port group's setup slack (0.246 ns, descriptors at the slow corner).
TIMER_BOUND ?= 0.002
TIMER_SIGNOFF_TIMER = openroad -no_splash -no_init -threads $(THREADS) -exit
TIMER_ENV = $(HANDOFF_SDC_ENV)
timer_signoff_folder = folder=$$(ls -d $$(case $(1) in engine) echo $(TIMER_SIGNOFF_ENGINE);; *) echo $(TIMER_SIGNOFF_TOP);; esac)/timing/$(2)/"$(3)"_* 2>/dev/null | head -1); \
	test -f "$$folder/effective.sdc" || { echo "timer: FAIL no sign-off timing of frg_$(1) $(2) at $(3)"; exit 1; }
timer_session = $(TIMER_ENV) COMPARE_LEVEL=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SIDE=$(4) \
	COMPARE_SIGNOFF=$$folder COMPARE_RESULTS=$(5) $(if $(filter project,$(4)),$(HANDOFF_SDC_LAYPNR),$(TIMER_SIGNOFF_TIMER)) \
	scripts/timer_compare.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }

.PHONY: timer-compare timer-compare-path timer-compare-bad
timer-compare:
	@mkdir -p $(TIMER_OUT)
	@rm -f $(TIMER_OUT)/references.tsv
	@faults=0; for entry in $(HANDOFF_SDC_MODES); do \
	  level=$${entry%%:*}; mode=$${entry#*:}; \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    name=frg_$${level}_$${mode}_$$corner; results=$(TIMER_OUT)/$$name; \
	    $(call timer_signoff_folder,$$level,$$mode,$$corner); \
	    test -f $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts \
	      || { echo "timer: FAIL no reference registers of $$name from the hand-off writer, run make handoff-sdc"; exit 1; }; \
	    python3 scripts/timer_compare.py pins --facts $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts \
	      --signoff-sdc $$folder/effective.sdc --label "$$name" --out $$results.pins || exit 1; \
	    COMPARE_PINS=$$results.pins $(call timer_session,$$level,$$mode,$$corner,project,$$results.project); \
	    COMPARE_PINS=$$results.pins $(call timer_session,$$level,$$mode,$$corner,signoff,$$results.signoff); \
	    python3 scripts/timer_compare.py references --facts $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts \
	      --signoff-sdc $$folder/effective.sdc --project $$results.project --signoff $$results.signoff \
	      --label "frg_$$level $$mode $$corner" --table $(TIMER_OUT)/references.tsv --bound $(TIMER_BOUND) \
	      || faults=$$((faults + 1)); \
	  done; \
	done; \
	if [ $$faults -ne 0 ]; then echo "timer: FAIL $$faults sessions have budgets counted from registers over $(TIMER_BOUND) ns apart"; exit 1; fi
	@echo "timer: reference registers of every level, mode and corner within $(TIMER_BOUND) ns, table in $(TIMER_OUT)/references.tsv"

# One path as both timers report it, against sign-off's own report too when
# no point is named to pass through
# laypnr keeps its joint-input model on here (set_joint_inputs 1, its
# default), which sign-off's timer does not have. It is the cause of the
# 0.040 ns between the two on the isolated top in release 1.2.
TIMER_PATH_LEVEL ?= top
TIMER_PATH_MODE ?= isolated
TIMER_PATH_CORNER ?= slow
TIMER_PATH_FROM ?= u_timebase.window_now[12]$$_DFFE_PP0P_
TIMER_PATH_THROUGH ?=
TIMER_PATH_TO ?= u_budget.g_queue[2].u_queue.rsp_over$$_DFF_PP0_/D
TIMER_PATH_NAME ?= path
timer-compare-path:
	@mkdir -p $(TIMER_OUT)
	@$(call timer_signoff_folder,$(TIMER_PATH_LEVEL),$(TIMER_PATH_MODE),$(TIMER_PATH_CORNER)); \
	results=$(TIMER_OUT)/$(TIMER_PATH_NAME); \
	export COMPARE_FROM='$(TIMER_PATH_FROM)' COMPARE_THROUGH='$(TIMER_PATH_THROUGH)' COMPARE_TO='$(TIMER_PATH_TO)'; \
	COMPARE_REPORT=$$results.project.rpt $(call timer_session,$(TIMER_PATH_LEVEL),$(TIMER_PATH_MODE),$(TIMER_PATH_CORNER),project,$$results.project); \
	COMPARE_REPORT=$$results.signoff.rpt $(call timer_session,$(TIMER_PATH_LEVEL),$(TIMER_PATH_MODE),$(TIMER_PATH_CORNER),signoff,$$results.signoff); \
	echo 'timer: the router against the sign-off timer on one path'; \
	python3 scripts/timer_compare.py paths --signoff-report $$results.signoff.rpt --project-report $$results.project.rpt || exit 1; \
	if [ -z '$(TIMER_PATH_THROUGH)' ]; then \
	  echo "timer: the router against sign-off's own report"; \
	  python3 scripts/timer_compare.py paths --signoff-report $$folder/setup.rpt --project-report $$results.project.rpt \
	    --start '$(TIMER_PATH_FROM)' --end '$(TIMER_PATH_TO)' || exit 1; \
	fi

# A sign-off budget counted from a register far from the mean must exceed
# the bound
TIMER_BAD = $(TIMER_OUT)/bad
timer-compare-bad:
	@mkdir -p $(TIMER_BAD)
	@$(call timer_signoff_folder,top,func,slow); \
	name=frg_top_func_slow; results=$(TIMER_BAD)/reference_far; \
	sed -f tests/cases/timer_reference_far.sed $$folder/effective.sdc > $$results.sdc; \
	if cmp -s $$folder/effective.sdc $$results.sdc; then echo "timer: FAIL the case reference_far changed nothing"; exit 1; fi; \
	python3 scripts/timer_compare.py pins --facts $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts \
	  --signoff-sdc $$results.sdc --label reference_far --out $$results.pins || exit 1; \
	COMPARE_PINS=$$results.pins $(call timer_session,top,func,slow,project,$$results.project); \
	COMPARE_PINS=$$results.pins $(call timer_session,top,func,slow,signoff,$$results.signoff); \
	if python3 scripts/timer_compare.py references --facts $(HANDOFF_SDC_OUT)/raw/$$name.sdc.facts \
	  --signoff-sdc $$results.sdc --project $$results.project --signoff $$results.signoff \
	  --label "frg_top func slow" --bound $(TIMER_BOUND) > $$results.txt; then \
	  echo "timer: FAIL the comparison passed the case reference_far"; cat $$results.txt; exit 1; fi; \
	grep -A2 "^timer: over frg_top func slow clk " $$results.txt \
	  || { echo "timer: FAIL the case reference_far failed elsewhere than clk"; cat $$results.txt; exit 1; }; \
	tail -1 $$results.txt
	@echo "timer: the comparison failed a budget counted from a register far from the mean, as it must"
