# VIEW CHECK
# Each corner's Liberty view of the top against flat timing of the routed
# top at that corner (both netlists, the partition's extraction for each
# copy). A view with one hold check shifted by 5 ps must fail.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_CHECK_ENV = VIEW_COMPARE_TOP_DIR=$(TOP_DIR) VIEW_COMPARE_PART_DIR=$(PART_DIR) VIEW_COMPARE_TECH=$(TECH_DIR)/tech.tcl

.PHONY: check-views

check-views: $(TOP_DIR)/views/$(TOP)_slow.lib $(TOP_DIR)/views/$(TOP)_fast.lib $(TOP_DIR)/6_final.spef $(PART_DIR)/6_final.spef
	@mkdir -p $(VIEWS_CHECK_DIR)
	@worst=0; for corner in slow fast; do \
		status=0; $(VIEWS_CHECK_ENV) VIEW_COMPARE_CORNER=$$corner VIEW_COMPARE_LIB=$(TOP_DIR)/views/$(TOP)_$$corner.lib \
			VIEW_COMPARE_REPORT=$(VIEWS_CHECK_DIR)/$$corner.txt timeout 1800 $(STA) tests/view_compare.tcl \
			> $(VIEWS_CHECK_DIR)/$$corner.log 2>&1 || status=$$?; \
		verdict=$$(grep "^view compare:" $(VIEWS_CHECK_DIR)/$$corner.log | tail -n 1); \
		if [ -z "$$verdict" ]; then verdict="view compare: CANNOT RUN ($$corner) status $$status, see $(VIEWS_CHECK_DIR)/$$corner.log"; status=2; fi; \
		echo "$$verdict"; \
		if [ -f $(VIEWS_CHECK_DIR)/$$corner.txt ]; then sed -n '/^group/,/^failures/p' $(VIEWS_CHECK_DIR)/$$corner.txt; fi; \
		if [ $$status -ne 0 ]; then worst=1; fi; \
	done; \
	if [ $$worst -ne 0 ]; then exit 1; fi
	@status=0; $(VIEWS_CHECK_ENV) VIEW_COMPARE_CORNER=fast VIEW_COMPARE_LIB=$(TOP_DIR)/views/$(TOP)_fast.lib \
		VIEW_COMPARE_REPORT=$(VIEWS_CHECK_DIR)/fault.txt VIEW_COMPARE_CASE=tests/cases/view_compare_shifted_arc.tcl \
		timeout 1800 $(STA) tests/view_compare.tcl > $(VIEWS_CHECK_DIR)/fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^view compare: FAIL (fast) write_in: m2_axi_bvalid hold rise" $(VIEWS_CHECK_DIR)/fault.log; then \
		tail -n 5 $(VIEWS_CHECK_DIR)/fault.log; echo "view compare did not fail on the shifted arc"; exit 1; fi
	@echo "view compare: fails on the shifted arc ($$(grep '^view compare:' $(VIEWS_CHECK_DIR)/fault.log | tail -n 1))"
