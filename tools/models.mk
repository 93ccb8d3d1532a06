# Timing models of every mode and corner (laypnr), and their check against
# flat timing of the routed levels

MODEL_OUT := $(BUILD)/models
MODEL_CORNERS := slow typ fast
MODEL_SETS := top_func top_isolated top_shift top_capture engine_func engine_shift engine_capture
MODEL_NAMES := $(foreach set,$(MODEL_SETS),$(foreach corner,$(MODEL_CORNERS),$(set)_$(corner)))
MODEL_LIBS := $(foreach name,$(MODEL_NAMES),$(MODEL_OUT)/frg_$(name).lib)
MODEL_JOBS ?= 4
MODEL_LAYPNR = laypnr -threads $(THREADS) -exit
MODEL_ENV = TOP_OUT=$(BUILD)/top ENGINE_OUT=$(BUILD)/engine ENGINE_VIEWS=$(BUILD)/engine/fill_views THREADS=$(THREADS)

# Routed inputs of each level, read and never rebuilt here: they are no
# prerequisites, so that no rule of the level's flow can run from this file
MODEL_ROUTED_top = $(BUILD)/top/8_fill.odb $(foreach corner,$(MODEL_CORNERS),$(BUILD)/top/8_fill_$(corner).spef) \
	$(BUILD)/engine/fill_views/frg_engine.lef $(foreach corner,$(MODEL_CORNERS),$(BUILD)/engine/fill_views/frg_engine_$(corner).lib)
MODEL_ROUTED_engine = $(BUILD)/engine/7_fill.odb $(foreach corner,$(MODEL_CORNERS),$(BUILD)/engine/7_fill_$(corner).spef)
MODEL_SCRIPTS_top = flow/top/settings.tcl flow/common/libraries.tcl
MODEL_SCRIPTS_engine = flow/engine/settings.tcl flow/common/libraries.tcl

# Words of a name such as top_func_slow
model_level = $(word 1,$(subst _, ,$(1)))
model_mode = $(word 2,$(subst _, ,$(1)))
model_corner = $(word 3,$(subst _, ,$(1)))

.PHONY: models models-check models-check-bad model-libs model-reports FORCE
FORCE:

models:
	@echo "models: $(words $(MODEL_LIBS)) models, $(MODEL_JOBS) sessions at a time"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_JOBS) model-libs
	@echo "models: $(words $(MODEL_LIBS)) models in $(MODEL_OUT)"

model-libs: $(MODEL_LIBS)

# Rewrite a stamp only when the content of its inputs changes
define model_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new || { rm -f $(1).new; echo "models: an input of $(notdir $(1)) is missing"; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "models: $(notdir $(1)) changed"; fi
endef

# Constraints without set_driving_cell, beside each other so that the
# isolated mode still finds the functional file next to it
$(MODEL_OUT)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	@grep -v "set_driving_cell" $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "models: $(notdir $@) without set_driving_cell"; fi
$(MODEL_OUT)/sdc/frg_top_isolated.sdc: $(MODEL_OUT)/sdc/frg_top_func.sdc

# One stamp a level and mode, over the routed level, the scripts and the
# constraints
$(MODEL_OUT)/stamps/%.sum: FORCE
	$(call model_stamp,$@,$(MODEL_ROUTED_$(call model_level,$*)) $(MODEL_SCRIPTS_$(call model_level,$*)) \
	  scripts/timing_model.tcl constraints/frg_$*.sdc $(if $(filter top_isolated,$*),constraints/frg_top_func.sdc))

# One model a session
define model_rule
$(MODEL_OUT)/frg_$(1).lib: $(MODEL_OUT)/stamps/$(call model_level,$(1))_$(call model_mode,$(1)).sum \
	$(MODEL_OUT)/sdc/frg_$(call model_level,$(1))_$(call model_mode,$(1)).sdc
	@mkdir -p $(MODEL_OUT)/logs
	@echo "models: frg_$(1)"
	@$(MODEL_ENV) MODEL_LEVEL=$(call model_level,$(1)) MODEL_MODE=$(call model_mode,$(1)) \
	  MODEL_CORNER=$(call model_corner,$(1)) MODEL_DIR=$(MODEL_OUT) \
	  MODEL_SDC=$(MODEL_OUT)/sdc/frg_$(call model_level,$(1))_$(call model_mode,$(1)).sdc \
	  $(MODEL_LAYPNR) scripts/timing_model.tcl > $(MODEL_OUT)/logs/$(1).log 2>&1 \
	  || { tail -20 $(MODEL_OUT)/logs/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach name,$(MODEL_NAMES),$(eval $(call model_rule,$(name))))

# Model against flat timing
# Each mode and corner has a wrapper that instantiates the model, a session
# that times the wrapper and one that times the routed level, both with the
# port budgets counted from the clock ports. Every port's worst setup and
# hold slack is compared, and each group's worst is printed as a summary.
MODEL_CHECK = $(MODEL_OUT)/check
MODEL_CHECK_PYTHON = python3 scripts/model_check.py
MODEL_LEF_top = $(BUILD)/top/views/frg_top.lef
MODEL_LEF_engine = $(BUILD)/engine/views/frg_engine.lef

define model_check_rule
$(MODEL_CHECK)/$(1)/wrapper.v: $(MODEL_OUT)/frg_$(1).lib scripts/model_check.py
	@$(MODEL_CHECK_PYTHON) wrapper $$< $$@

$(MODEL_CHECK)/$(1)/model/paths.txt: $(MODEL_CHECK)/$(1)/wrapper.v scripts/model_check.tcl \
	constraints/frg_$(call model_level,$(1))_$(call model_mode,$(1)).sdc
	@rm -rf $$(dir $$@)
	@echo "models: timing the model of $(1)"
	@$(MODEL_ENV) CHECK_LEVEL=$(call model_level,$(1)) CHECK_MODE=$(call model_mode,$(1)) \
	  CHECK_CORNER=$(call model_corner,$(1)) CHECK_SIDE=model CHECK_MODEL=$(MODEL_OUT)/frg_$(1).lib \
	  CHECK_LEF=$(MODEL_LEF_$(call model_level,$(1))) CHECK_WRAPPER=$(MODEL_CHECK)/$(1)/wrapper.v \
	  CHECK_REPORTS=$$(dir $$@) $(MODEL_LAYPNR) scripts/model_check.tcl > $(MODEL_CHECK)/$(1)/model.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK)/$(1)/model.log; rm -f $$@; exit 1; }

$(MODEL_CHECK)/$(1)/flat/paths.txt: $(MODEL_OUT)/stamps/$(call model_level,$(1))_$(call model_mode,$(1)).sum \
	scripts/model_check.tcl
	@rm -rf $$(dir $$@)
	@mkdir -p $$(dir $$@)
	@echo "models: timing the routed level of $(1)"
	@$(MODEL_ENV) CHECK_LEVEL=$(call model_level,$(1)) CHECK_MODE=$(call model_mode,$(1)) \
	  CHECK_CORNER=$(call model_corner,$(1)) CHECK_SIDE=flat CHECK_REPORTS=$$(dir $$@) \
	  $(MODEL_LAYPNR) scripts/model_check.tcl > $(MODEL_CHECK)/$(1)/flat.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK)/$(1)/flat.log; rm -f $$@; exit 1; }
endef
$(foreach name,$(MODEL_NAMES),$(eval $(call model_check_rule,$(name))))

MODEL_REPORTS := $(foreach name,$(MODEL_NAMES),$(MODEL_CHECK)/$(name)/model/paths.txt $(MODEL_CHECK)/$(name)/flat/paths.txt)
model-reports: $(MODEL_REPORTS)

models-check: models
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_JOBS) model-reports
	@$(MODEL_CHECK_PYTHON) arcs $(foreach name,$(MODEL_NAMES),$(MODEL_OUT)/frg_$(name).lib=$(MODEL_CHECK)/$(name)/model/ports.txt) \
	  > $(MODEL_CHECK)/arcs.txt
	@echo "models: arcs by port group in $(MODEL_CHECK)/arcs.txt"
	$(MODEL_CHECK_PYTHON) compare $(foreach name,$(MODEL_NAMES),$(name)=$(MODEL_CHECK)/$(name)) \
	  --table $(MODEL_CHECK)/table.txt --groups $(MODEL_CHECK)/groups.txt

# The check must fail a model without the setup arc of rst_n, one whose
# setup arc of cfg_hash_key[21] is 0.2 ns too high, and one with that fault
# on an input that lies behind its group's worst, which a comparison of the
# group's worst alone would pass. The engine's functional and capture models
# are damaged alike.
MODEL_BAD = $(MODEL_OUT)/bad
MODEL_BAD_BASES = engine_func_slow engine_capture_slow
MODEL_BAD_CASES = arc_removed delay_raised behind_worst

define model_bad_rule
.PHONY: models-check-bad-$(1)
models-check-bad-$(1): $(MODEL_CHECK)/$(1)/flat/paths.txt $(MODEL_OUT)/frg_$(1).lib tests/cases/model_damage.py
	@rm -rf $(MODEL_BAD)/$(1)
	python3 tests/cases/model_damage.py $(MODEL_OUT)/frg_$(1).lib $(MODEL_CHECK)/$(1)/flat $(MODEL_BAD)/$(1)
	@for damage in $(MODEL_BAD_CASES); do \
	  folder=$(MODEL_BAD)/$(1)/$$$$damage; \
	  echo "models: timing the model of $(1) with $$$$damage"; \
	  ln -s $(abspath $(MODEL_CHECK)/$(1)/flat) $$$$folder/flat; \
	  $(MODEL_CHECK_PYTHON) wrapper $$$$folder/frg_$(1).lib $$$$folder/wrapper.v || exit 1; \
	  $(MODEL_ENV) CHECK_LEVEL=engine CHECK_MODE=$(call model_mode,$(1)) CHECK_CORNER=$(call model_corner,$(1)) \
	    CHECK_SIDE=model CHECK_MODEL=$$$$folder/frg_$(1).lib CHECK_LEF=$(MODEL_LEF_engine) CHECK_WRAPPER=$$$$folder/wrapper.v \
	    CHECK_REPORTS=$$$$folder/model $(MODEL_LAYPNR) scripts/model_check.tcl > $$$$folder/model.log 2>&1 \
	    || { tail -20 $$$$folder/model.log; exit 1; }; \
	  if $(MODEL_CHECK_PYTHON) compare $(1)=$$$$folder > $$$$folder/check.log 2>&1; then \
	    cat $$$$folder/check.log; echo "models: the check passed the model of $(1) with $$$$damage"; exit 1; fi; \
	  grep "$(call model_bad_fail,$(1)) " $$$$folder/check.log; \
	done
	@test "$$$$(grep -c '$(call model_bad_fail,$(1)) ' $(MODEL_BAD)/$(1)/arc_removed/check.log)" = 1 \
	  && grep -q '$(call model_bad_fail,$(1)) rst_n setup model n/a flat [-0-9.]*, one side has no path' \
	    $(MODEL_BAD)/$(1)/arc_removed/check.log \
	  || { echo "models: the check did not fail rst_n alone without its arc in $(1)"; exit 1; }
	@test "$$$$(grep -c '$(call model_bad_fail,$(1)) ' $(MODEL_BAD)/$(1)/delay_raised/check.log)" = 1 \
	  && grep -q '$(call model_bad_fail,$(1)) cfg_hash_key\[21\] setup model [-0-9.]* flat [-0-9.]* difference -0\.1[5-9][0-9] ' \
	    $(MODEL_BAD)/$(1)/delay_raised/check.log \
	  || { echo "models: the check did not fail cfg_hash_key[21] alone with its arc raised in $(1)"; exit 1; }
	@read port group < $(MODEL_BAD)/$(1)/behind_worst/port.txt; \
	  grep "^check: $(subst _, ,$(1)) group $$$$group: " $(MODEL_BAD)/$(1)/behind_worst/check.log; \
	  grep -q "^check: $(subst _, ,$(1)) group $$$$group: .*; within tolerance$$$$" $(MODEL_BAD)/$(1)/behind_worst/check.log \
	  || { echo "models: the raise on $$$$port moved its group's worst in $(1), so the case tests no port behind it"; exit 1; }; \
	  test "$$$$(grep -c '$(call model_bad_fail,$(1)) ' $(MODEL_BAD)/$(1)/behind_worst/check.log)" = 1 \
	  && grep '$(call model_bad_fail,$(1)) ' $(MODEL_BAD)/$(1)/behind_worst/check.log | grep -F "port $$$$port setup model" \
	    | grep -q ' difference -0\.1[5-9][0-9] ' \
	  || { echo "models: the check did not fail $$$$port alone with its arc raised in $(1)"; exit 1; }; \
	  echo "models: the group line of $$$$group passes the model of $(1) with $$$$port raised, the port check fails it"
endef
model_bad_fail = ^check: FAIL $(subst _, ,$(1)) port
$(foreach base,$(MODEL_BAD_BASES),$(eval $(call model_bad_rule,$(base))))

models-check-bad: $(addprefix models-check-bad-,$(MODEL_BAD_BASES))
	@echo "models: the check failed all three damaged models of $(words $(MODEL_BAD_BASES)) modes, each on its damaged port, as it must"
