# HAND-OFF
# Both levels' final results in one folder with a manifest. The package is
# only copied or derived from the finish stage's results and the views, which
# are its prerequisites, so after sign-off it runs no flow stage. The file is
# read after top.mk, whose paths it uses.
HANDOFF_DIR := build/handoff
HANDOFF_TEST_DIR := build/handoff_test
TOP_CORNERS := slow fast
comma := ,

handoff_files = $(1)/$(1).gds $(1)/$(1).v $(1)/$(1).lef $(foreach corner,$(2),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
	$(1)/$(1)_func.sdc $(1)/$(1)_shift.sdc $(1)/$(1)_scan_chains.txt
HANDOFF_FILES := $(call handoff_files,$(PART),$(PART_CORNERS)) $(call handoff_files,$(TOP),$(TOP_CORNERS)) $(TOP)/$(TOP)_crossings.sdc

HANDOFF_INPUTS := $(foreach level,$(PART_DIR) $(TOP_DIR),$(foreach file,gds v spef odb,$(level)/6_final.$(file))) \
	$(PART_VIEWS) $(TOP_VIEWS) signoff/$(PART).toml signoff/$(TOP).toml \
	$(wildcard constraints/$(PART)_*.sdc constraints/$(TOP)_*.sdc) \
	flow/handoff_scan.tcl flow/handoff_manifest.py

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.json
	@python3 flow/handoff_check.py $< $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-faults

$(HANDOFF_DIR)/MANIFEST.json: $(HANDOFF_INPUTS)
	@echo "handoff: $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/$(PART) $(HANDOFF_DIR)/$(TOP)
	@start=$$(date +%s); \
	HANDOFF_LEVEL=$(PART) HANDOFF_DB=$(PART_DIR)/6_final.odb HANDOFF_CHAINS=$(HANDOFF_DIR)/$(PART)/$(PART)_scan_chains.txt \
		$(OPENROAD) flow/handoff_scan.tcl > $(HANDOFF_DIR)/scan_$(PART).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/scan_$(PART).log; exit 1; }; \
	HANDOFF_LEVEL=$(TOP) HANDOFF_DB=$(TOP_DIR)/6_final.odb HANDOFF_CHAINS=$(HANDOFF_DIR)/$(TOP)/$(TOP)_scan_chains.txt \
		HANDOFF_PART_CHAINS=$(HANDOFF_DIR)/$(PART)/$(PART)_scan_chains.txt \
		$(OPENROAD) flow/handoff_scan.tcl > $(HANDOFF_DIR)/scan_$(TOP).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/scan_$(TOP).log; exit 1; }; \
	grep -h "^handoff_scan:" $(HANDOFF_DIR)/scan_$(PART).log $(HANDOFF_DIR)/scan_$(TOP).log; \
	$(PYTHON_EXE) flow/handoff_manifest.py --out $(HANDOFF_DIR) --level $(PART):$(subst $() ,$(comma),$(PART_CORNERS)) \
		--level $(TOP):$(subst $() ,$(comma),$(TOP_CORNERS)) > /dev/null || exit 1; \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

# FAULTS
# The manifest check must fail on a copy of the package with a SPEF taken
# away, an SDC emptied and a manifest entry dropped, and the chain trace on a
# partition whose flop has lost its scan input.
.PHONY: handoff-faults
handoff-faults:
	@[ -f $(HANDOFF_DIR)/MANIFEST.json ] || { echo "handoff-faults: CANNOT RUN (no $(HANDOFF_DIR)/MANIFEST.json)"; exit 2; }
	@rm -rf $(HANDOFF_TEST_DIR) && mkdir -p $(HANDOFF_TEST_DIR)
	@cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_TEST_DIR)/
	@rm $(HANDOFF_TEST_DIR)/$(PART)/$(PART)_slow.spef $(HANDOFF_TEST_DIR)/$(TOP)/$(TOP)_func.sdc $(HANDOFF_TEST_DIR)/MANIFEST.json
	@touch $(HANDOFF_TEST_DIR)/$(TOP)/$(TOP)_func.sdc
	@python3 -c 'import json,sys; m = json.load(open(sys.argv[1])); m["files"] = [f for f in m["files"] if f["file"] != sys.argv[2]]; json.dump(m, open(sys.argv[3], "w"))' \
		$(HANDOFF_DIR)/MANIFEST.json $(TOP)/$(TOP)_fast.lib $(HANDOFF_TEST_DIR)/MANIFEST.json
	@status=0; python3 flow/handoff_check.py $(HANDOFF_TEST_DIR)/MANIFEST.json $(HANDOFF_FILES) > $(HANDOFF_TEST_DIR)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(HANDOFF_TEST_DIR)/check.log; echo "handoff_check did not fail on the planted faults"; exit 1; fi; \
	for fault in "$(PART)/$(PART)_slow.spef is missing" "$(TOP)/$(TOP)_func.sdc is empty" "$(TOP)/$(TOP)_fast.lib is not in the manifest"; do \
		grep -qF "$$fault" $(HANDOFF_TEST_DIR)/check.log || { cat $(HANDOFF_TEST_DIR)/check.log; echo "handoff_check missed: $$fault"; exit 1; }; \
	done
	@echo "handoff_check: fails on the planted faults"
	@if HANDOFF_CASE=flow/handoff_broken_chain.tcl HANDOFF_LEVEL=$(PART) HANDOFF_DB=$(PART_DIR)/6_final.odb \
		HANDOFF_CHAINS=$(HANDOFF_TEST_DIR)/broken_chains.txt $(OPENROAD) flow/handoff_scan.tcl > $(HANDOFF_TEST_DIR)/broken_chain.log 2>&1; then \
		echo "handoff_scan traced a broken chain"; exit 1; \
	fi
	@grep -q "reaches 0 stops" $(HANDOFF_TEST_DIR)/broken_chain.log || { tail -n 5 $(HANDOFF_TEST_DIR)/broken_chain.log; exit 1; }
	@echo "handoff_scan: fails on a broken chain"
