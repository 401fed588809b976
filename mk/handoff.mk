# HAND-OFF
# Both levels' final results in one folder with a manifest. The package is
# only copied or derived from the finish stage's results and the views, which
# are its prerequisites, so after sign-off it runs no flow stage. The file is
# read after top.mk, whose paths it uses.
HANDOFF_DIR := build/handoff
HANDOFF_TEST_DIR := build/handoff_test
TOP_CORNERS := slow fast
comma := ,

HANDOFF_MODES := func shift
STA := sta -no_splash -exit

handoff_files = $(1)/$(1).gds $(1)/$(1).v $(1)/$(1).lef $(foreach corner,$(2),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(2),$(1)/$(1)_$(mode)_$(corner).sdc)) $(1)/$(1)_scan_chains.txt
HANDOFF_FILES := $(call handoff_files,$(PART),$(PART_CORNERS)) $(call handoff_files,$(TOP),$(TOP_CORNERS)) $(TOP)/$(TOP)_crossings.sdc

HANDOFF_INPUTS := $(foreach level,$(PART_DIR) $(TOP_DIR),$(foreach file,gds v spef odb,$(level)/6_final.$(file))) \
	$(PART_VIEWS) $(TOP_VIEWS) signoff/$(PART).toml signoff/$(TOP).toml \
	$(wildcard constraints/$(PART)_*.sdc constraints/$(TOP)_*.sdc) \
	flow/handoff_scan.tcl flow/handoff_sdc.tcl flow/handoff_sdc_libs.tcl flow/handoff_manifest.py

# STANDALONE SDC
# The mode SDCs take their reference registers from the sign-off procedures,
# which the chip team does not have. Each level, mode and corner gets an SDC
# with the register that those procedures chose in plain sta on the level's
# own results. The two modes of a corner run at once.
handoff_sdc = for corner in $(3); do \
		pids=; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$(2)/6_final.v \
				HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_VIEWS="$(4)" HANDOFF_SDC=constraints/$(1)_$$mode.sdc \
				HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$$corner.sdc \
				timeout 1800 $(STA) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$${mode}_$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || { tail -n 5 $(HANDOFF_DIR)/sdc_$(1)_*_$$corner.log; exit 1; }; done; \
	done; \
	grep -h "^handoff_sdc: $(1) " $(HANDOFF_DIR)/sdc_$(1)_*.log

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.json
	@python3 flow/handoff_check.py $< $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-faults
	@$(MAKE) --no-print-directory handoff-sdc-compare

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
	$(call handoff_sdc,$(PART),$(PART_DIR),$(PART_CORNERS)) || exit 1; \
	$(call handoff_sdc,$(TOP),$(TOP_DIR),$(TOP_CORNERS),$(PART_DIR)/views/$(PART)_$$corner.lib) || exit 1; \
	$(PYTHON_EXE) flow/handoff_manifest.py --out $(HANDOFF_DIR) --level $(PART):$(subst $() ,$(comma),$(PART_CORNERS)) \
		--level $(TOP):$(subst $() ,$(comma),$(TOP_CORNERS)) > /dev/null || exit 1; \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

# FAULTS
# The manifest check must fail on a copy of the package with a SPEF taken
# away, an SDC emptied, a manifest entry dropped, an SDC that sources a file
# that is not there and the sign-off SDC in place of a generated one, and the
# chain trace on a partition whose flop has lost its scan input.
.PHONY: handoff-faults
handoff-faults:
	@[ -f $(HANDOFF_DIR)/MANIFEST.json ] || { echo "handoff-faults: CANNOT RUN (no $(HANDOFF_DIR)/MANIFEST.json)"; exit 2; }
	@rm -rf $(HANDOFF_TEST_DIR) && mkdir -p $(HANDOFF_TEST_DIR)
	@cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_TEST_DIR)/
	@rm $(HANDOFF_TEST_DIR)/$(PART)/$(PART)_slow.spef $(HANDOFF_TEST_DIR)/$(TOP)/$(TOP)_func_slow.sdc $(HANDOFF_TEST_DIR)/MANIFEST.json
	@touch $(HANDOFF_TEST_DIR)/$(TOP)/$(TOP)_func_slow.sdc
	@cp --remove-destination tests/cases/handoff_sdc_missing_source.sdc $(HANDOFF_TEST_DIR)/$(TOP)/$(TOP)_shift_fast.sdc
	@cp --remove-destination constraints/$(PART)_func.sdc $(HANDOFF_TEST_DIR)/$(PART)/$(PART)_func_typical.sdc
	@python3 -c 'import json,sys; m = json.load(open(sys.argv[1])); m["files"] = [f for f in m["files"] if f["file"] != sys.argv[2]]; json.dump(m, open(sys.argv[3], "w"))' \
		$(HANDOFF_DIR)/MANIFEST.json $(TOP)/$(TOP)_fast.lib $(HANDOFF_TEST_DIR)/MANIFEST.json
	@status=0; python3 flow/handoff_check.py $(HANDOFF_TEST_DIR)/MANIFEST.json $(HANDOFF_FILES) > $(HANDOFF_TEST_DIR)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(HANDOFF_TEST_DIR)/check.log; echo "handoff_check did not fail on the planted faults"; exit 1; fi; \
	for fault in "$(PART)/$(PART)_slow.spef is missing" "$(TOP)/$(TOP)_func_slow.sdc is empty" "$(TOP)/$(TOP)_fast.lib is not in the manifest" \
		"sources scx_top_exceptions.sdc, which is missing" "sources /opt/signoff/sdc.tcl, which is outside the package"; do \
		grep -qF "$$fault" $(HANDOFF_TEST_DIR)/check.log || { cat $(HANDOFF_TEST_DIR)/check.log; echo "handoff_check missed: $$fault"; exit 1; }; \
	done
	@echo "handoff_check: fails on the planted faults"
	@if HANDOFF_CASE=flow/handoff_broken_chain.tcl HANDOFF_LEVEL=$(PART) HANDOFF_DB=$(PART_DIR)/6_final.odb \
		HANDOFF_CHAINS=$(HANDOFF_TEST_DIR)/broken_chains.txt $(OPENROAD) flow/handoff_scan.tcl > $(HANDOFF_TEST_DIR)/broken_chain.log 2>&1; then \
		echo "handoff_scan traced a broken chain"; exit 1; \
	fi
	@grep -q "reaches 0 stops" $(HANDOFF_TEST_DIR)/broken_chain.log || { tail -n 5 $(HANDOFF_TEST_DIR)/broken_chain.log; exit 1; }
	@echo "handoff_scan: fails on a broken chain"

# STANDALONE SDC AGAINST SIGN-OFF
# Every generated SDC must read in plain sta without a warning, give the
# sign-off SDC's worst slacks within 0.05 ps, and leave no register without a
# clock and no endpoint unconstrained. The comparison must fail on the slow
# partition SDC replaced by the fast one, whose reference register differs,
# and on the slow partition shift SDC with the scan enable held at its port.
.PHONY: handoff-sdc-compare
handoff-sdc-compare:
	@tests/handoff_sdc_compare.sh $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_TEST_DIR)/sdc && mkdir -p $(HANDOFF_TEST_DIR)/sdc
	@cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_TEST_DIR)/sdc/
	@rm -rf $(HANDOFF_TEST_DIR)/sdc/compare
	@cp --remove-destination $(HANDOFF_DIR)/$(PART)/$(PART)_func_fast.sdc $(HANDOFF_TEST_DIR)/sdc/$(PART)/$(PART)_func_slow.sdc
	@status=0; tests/handoff_sdc_compare.sh $(HANDOFF_TEST_DIR)/sdc $(PART):func:slow > $(HANDOFF_TEST_DIR)/sdc_compare.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^$(PART) func slow .* FAIL" $(HANDOFF_TEST_DIR)/sdc_compare.log; then \
		cat $(HANDOFF_TEST_DIR)/sdc_compare.log; echo "handoff_sdc_compare did not fail on another corner's SDC"; exit 1; \
	fi
	@echo "handoff_sdc_compare: fails on another corner's SDC"
	@rm $(HANDOFF_TEST_DIR)/sdc/$(PART)/$(PART)_shift_slow.sdc
	@cat $(HANDOFF_DIR)/$(PART)/$(PART)_shift_slow.sdc tests/cases/flat_timing_scan_enable_port.sdc > $(HANDOFF_TEST_DIR)/sdc/$(PART)/$(PART)_shift_slow.sdc
	@status=0; tests/handoff_sdc_compare.sh $(HANDOFF_TEST_DIR)/sdc $(PART):shift:slow > $(HANDOFF_TEST_DIR)/sdc_scan_enable.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^$(PART) shift slow .* FAIL.*untimed" $(HANDOFF_TEST_DIR)/sdc_scan_enable.log; then \
		cat $(HANDOFF_TEST_DIR)/sdc_scan_enable.log; echo "handoff_sdc_compare did not fail with the scan enable held at its port"; exit 1; \
	fi
	@echo "handoff_sdc_compare: fails with the scan enable held at its port"
