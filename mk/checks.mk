CHECKS_DIR := build/checks

.PHONY: check-reset reset-campaign check-scan check-scan-top

# RESET X CHECK
# The RTL must pass, and a copy with a lost reset must fail with an unknown write valid.
check-reset:
	@tests/reset_xcheck.sh
	@status=0; tests/reset_xcheck.sh --patch tests/cases/reset_xcheck_lost_reset.patch > $(CHECKS_DIR)/reset/lost_reset.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "XCHECK_FAIL m_axi_awvalid" $(CHECKS_DIR)/reset/lost_reset.log; then \
		tail -n 5 $(CHECKS_DIR)/reset/lost_reset.log; echo "reset_xcheck did not fail on the lost reset"; exit 1; \
	fi
	@echo "reset_xcheck: fails on the lost reset ($$(tail -n 1 $(CHECKS_DIR)/reset/lost_reset.log | sed 's/^reset_xcheck: //'))"

# LOST RESET CAMPAIGN
# Each reset assignment of the RTL is removed in turn, four cases at a time, which takes about
# 7 minutes, so it is not part of sign-off. Fewer caught cases than the floor (the figure of the
# last record), or a case that cannot run, fails the target.
RESET_CAMPAIGN_FLOOR ?= 81

reset-campaign:
	@tests/reset_campaign.py --seed 7 --count 100 --jobs 4 --floor $(RESET_CAMPAIGN_FLOOR) --out $(CHECKS_DIR)/reset_campaign/rtl

# SCAN SHIFT
# Runs on the placed partition, where the chains are stitched, and does not rebuild it. Two bad
# inputs must fail: swapped links between chains 0 and 1, and a chain report one flop too long.
check-scan:
	@tests/scan_shift.sh scx_part
	@for bad in scan_swapped_links.tcl scan_long_chain.awk; do \
		status=0; tests/scan_shift.sh scx_part --case tests/cases/$$bad > $(CHECKS_DIR)/scan_$${bad%.*}.log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ]; then tail -n 5 $(CHECKS_DIR)/scan_$${bad%.*}.log; echo "scan_shift did not fail on $$bad"; exit 1; fi; \
		echo "scan_shift: fails on $$bad"; \
	done

# The top's chains 0 to 3 and the partitions' chains through the top's scan ports.
check-scan-top:
	@tests/scan_shift.sh scx_top
