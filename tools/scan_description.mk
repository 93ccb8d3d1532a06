# Scan description of both levels (laypnr)
#
# Writes each level's chains from its final layout, the top's with the
# engine's description spliced in at each engine, checks each description
# flop by flop against the chains traced in the final netlists, and only
# then copies both into the folder that goes to the test team.

SCAN_DESCRIPTION := $(BUILD)/handoff_scan
SCAN_DESCRIPTION_WORK := $(BUILD)/scan_description
SCAN_DESCRIPTION_BAD := $(SCAN_DESCRIPTION_WORK)/bad
SCAN_DESCRIPTION_LAYPNR = laypnr -threads $(THREADS) -exit
SCAN_DESCRIPTION_FILES := frg_engine_scan.txt frg_top_scan.txt

# Views that each layout needs, the engine's slow view standing in at the top
SCAN_TOP_LEFS = $(CHECK_ENGINE_VIEWS)/frg_engine.lef $(TOP_BANK_VIEWS)/lef/$(TOP_BANK).lef
SCAN_TOP_LIBS = $(CHECK_ENGINE_VIEWS)/frg_engine_slow.lib $(TOP_BANK_VIEWS)/lib/$(TOP_BANK)_slow_1p08V_125C.lib

# Write one level's description into the work folder
# Arguments: design, DEF, kit macros, extra LEFs, extra Liberty files, block descriptions.
scan_description_write = DESCRIPTION_DESIGN=$(1) DESCRIPTION_DEF=$(2) DESCRIPTION_MACROS="$(3)" \
	DESCRIPTION_LEFS="$(4)" DESCRIPTION_LIBS="$(5)" DESCRIPTION_PARTS="$(6)" \
	DESCRIPTION_OUT=$(SCAN_DESCRIPTION_WORK)/$(1)_scan.txt \
	DESCRIPTION_COMMIT="$$(git describe --always --dirty 2>/dev/null || echo unknown)" \
	$(SCAN_DESCRIPTION_LAYPNR) scripts/scan_description/write.tcl > $(SCAN_DESCRIPTION_WORK)/$(1)_write.log 2>&1; \
	status=$$?; grep "^description: " $(SCAN_DESCRIPTION_WORK)/$(1)_write.log; exit $$status

# Check one description against the final netlists
# Arguments: description, design, chain count, netlists, log stem.
scan_description_check = DESCRIPTION=$(1) SCAN_TOP=$(2) SCAN_CHAINS=$(3) SCAN_NETLISTS="$(4)" SCAN_LENGTHS=$(5).lengths \
	$(SCAN_DESCRIPTION_LAYPNR) scripts/scan_description/check.tcl > $(5).log 2>&1

.PHONY: scan-description scan-description-bad

scan-description:
	rm -rf $(SCAN_DESCRIPTION_WORK)
	rm -f $(addprefix $(SCAN_DESCRIPTION)/,$(SCAN_DESCRIPTION_FILES))
	mkdir -p $(SCAN_DESCRIPTION_WORK)
	@echo "scan description: frg_engine from $(CHECK_ENGINE_DEF)"
	@$(call scan_description_write,frg_engine,$(CHECK_ENGINE_DEF),$(ENGINE_SRAM),,,)
	@echo "scan description: frg_top from $(CHECK_TOP_DEF)"
	@$(call scan_description_write,frg_top,$(CHECK_TOP_DEF),,$(SCAN_TOP_LEFS),$(SCAN_TOP_LIBS),$(SCAN_DESCRIPTION_WORK)/frg_engine_scan.txt)
	@$(call scan_description_check,$(SCAN_DESCRIPTION_WORK)/frg_engine_scan.txt,frg_engine,4,$(CHECK_ENGINE_NETLIST),$(SCAN_DESCRIPTION_WORK)/frg_engine_check); \
	  status=$$?; grep "^description: \|^chains: [0-9]* chains" $(SCAN_DESCRIPTION_WORK)/frg_engine_check.log | grep -v ", compared$$"; exit $$status
	@$(call scan_description_check,$(SCAN_DESCRIPTION_WORK)/frg_top_scan.txt,frg_top,20,$(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST),$(SCAN_DESCRIPTION_WORK)/frg_top_check); \
	  status=$$?; grep "^description: \|^chains: [0-9]* chains" $(SCAN_DESCRIPTION_WORK)/frg_top_check.log | grep -v ", compared$$"; exit $$status
	mkdir -p $(SCAN_DESCRIPTION)
	cp $(addprefix $(SCAN_DESCRIPTION_WORK)/,$(SCAN_DESCRIPTION_FILES)) $(SCAN_DESCRIPTION)/
	@echo "scan description: $(SCAN_DESCRIPTION_FILES) in $(SCAN_DESCRIPTION), each equal to its netlists"

# Two flops of a chain swapped must fail the check on exactly those positions
scan-description-bad:
	@test -f $(SCAN_DESCRIPTION)/frg_top_scan.txt || { echo "scan description: FAIL no checked top description, run make scan-description"; exit 1; }
	rm -rf $(SCAN_DESCRIPTION_BAD)
	mkdir -p $(SCAN_DESCRIPTION_BAD)
	awk -f tests/cases/scan_description_swapped.awk $(SCAN_DESCRIPTION)/frg_top_scan.txt $(SCAN_DESCRIPTION)/frg_top_scan.txt \
	  > $(SCAN_DESCRIPTION_BAD)/frg_top_scan.txt
	@diff $(SCAN_DESCRIPTION)/frg_top_scan.txt $(SCAN_DESCRIPTION_BAD)/frg_top_scan.txt | grep -c "^>" | grep -q "^2$$" \
	  || { echo "scan description: FAIL the bad copy does not differ in two lines"; exit 1; }
	@if $(call scan_description_check,$(SCAN_DESCRIPTION_BAD)/frg_top_scan.txt,frg_top,20,$(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST),$(SCAN_DESCRIPTION_BAD)/frg_top_check); then \
	  echo "scan description: FAIL the check passed two swapped flops"; exit 1; fi
	@grep "FAIL" $(SCAN_DESCRIPTION_BAD)/frg_top_check.log
	@grep -q "^description: FAIL chain 5 position 300: " $(SCAN_DESCRIPTION_BAD)/frg_top_check.log \
	  && grep -q "^description: FAIL chain 5 position 301: " $(SCAN_DESCRIPTION_BAD)/frg_top_check.log \
	  && grep -q "^description: FAIL 2 differences " $(SCAN_DESCRIPTION_BAD)/frg_top_check.log \
	  && [ "$$(grep -c FAIL $(SCAN_DESCRIPTION_BAD)/frg_top_check.log)" -eq 3 ] \
	  || { echo "scan description: FAIL the check failed, but not on the two swapped flops alone"; exit 1; }
	@echo "scan description: the check failed the two swapped flops, as it must"
