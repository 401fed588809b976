# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. The command's verdict decides;
# a level that fails stops the run, an open one goes on. The file is read
# after top.mk, whose paths the prerequisites use.
SIGNOFF_RUN_JOBS ?= 6
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top check-flat check-layout check-scan-final

signoff: signoff-part signoff-top top-views check-views check-flat check-layout check-scan-final check-reset check-scan correlate correlate-faults handoff

# The correlation reads both levels' final databases and extractions.
$(CORRELATE_DIR)/status layer-rc: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef

signoff-part: $(PART_DIR)/6_final.gds $(PART_VIEWS)
	signoff run signoff/scx_part.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-part $(TOP_DIR)/6_final.gds
	signoff run signoff/scx_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

# FLAT TIMING
# Both netlists linked, the top's parasitics and the partition's for each
# copy, in both modes. Every register must see its clock's active edge and
# every endpoint must be constrained. Three planted faults: a clock with 440 ps
# of setup uncertainty must fail, the scan enable held at its port must fail
# on the registers behind the clock gates, and a partition extraction without
# nets must stop the check as unable to run.
check-flat: $(TOP_DIR)/6_final.spef $(PART_DIR)/6_final.spef
	@tests/flat_timing.sh func
	@tests/flat_timing.sh shift
	@status=0; tests/flat_timing.sh shift tests/cases/flat_timing_scan_enable_port.sdc > $(CHECKS_DIR)/flat_scan_enable_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "registers without a clock on their active edge" $(CHECKS_DIR)/flat_scan_enable_fault.log; then \
		cat $(CHECKS_DIR)/flat_scan_enable_fault.log; echo "flat timing did not fail with the scan enable held at its port"; exit 1; fi; \
	echo "flat timing: fails with the scan enable held at its port ($$(head -n 1 $(CHECKS_DIR)/flat_scan_enable_fault.log))"
	@status=0; tests/flat_timing.sh func tests/cases/flat_timing_late_capture.sdc > $(CHECKS_DIR)/flat_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS_DIR)/flat_fault.log; echo "flat timing did not fail on the planted fault"; exit 1; fi; \
	echo "flat timing: fails on the planted fault ($$(head -n 1 $(CHECKS_DIR)/flat_fault.log))"
	@status=0; FLAT_PART_SPEF=tests/cases/flat_timing_no_parasitics.spef tests/flat_timing.sh func > $(CHECKS_DIR)/flat_spef_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "parasitics not applied" $(CHECKS_DIR)/flat/func_flat_timing_no_parasitics_slow.log; then \
		cat $(CHECKS_DIR)/flat_spef_fault.log; echo "flat timing ran without the partition's parasitics"; exit 1; fi; \
	echo "flat timing: stops without the partition's parasitics"

# LAYOUT TARGETS
# Utilization, the SLVT share, the cell and clock cell lists, and the clock
# trees' latency and skew, on each level's final layout. Two planted faults
# must fail: a third of the cells in SLVT, and a plain buffer on a clock net.
LAYOUT_CHECK = CHECK_LEVEL=$(1) CHECK_REPORT=$(CHECKS_DIR)/layout/$(1)$(if $(2),_$(2)).txt $(if $(2),CHECK_FAULT=$(2)) \
	DESIGN=$(1) BUILD_DIR=build THREADS=4 $(TOP_ENV_PATHS) $(OPENROAD) tests/check_layout.tcl > $(CHECKS_DIR)/layout/$(1)$(if $(2),_$(2)).log 2>&1
TOP_ENV_PATHS = PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST) PART_GDS=$(PART_DIR)/6_final.gds

check-layout: $(TOP_DIR)/6_final.spef $(PART_DIR)/6_final.spef
	@mkdir -p $(CHECKS_DIR)/layout
	@for level in $(PART) $(TOP); do \
		$(call LAYOUT_CHECK,$$level) ; \
		grep -q "^check_layout: PASS" $(CHECKS_DIR)/layout/$$level.log || { tail -n 5 $(CHECKS_DIR)/layout/$$level.log; exit 1; }; \
		grep "^check_layout: " $(CHECKS_DIR)/layout/$$level.log; \
	done
	@for fault in slvt clock_cell; do \
		$(call LAYOUT_CHECK,$(PART),$$fault) ; \
		grep -q "^check_layout: FAIL" $(CHECKS_DIR)/layout/$(PART)_$$fault.log || { tail -n 5 $(CHECKS_DIR)/layout/$(PART)_$$fault.log; echo "check_layout did not fail on $$fault"; exit 1; }; \
		echo "check_layout: fails on $$fault"; \
	done

# SCAN SHIFT ON THE FINAL LAYOUTS
check-scan-final: $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb
	@SCAN_STAGE=6_final tests/scan_shift.sh scx_part
	@SCAN_STAGE=6_final tests/scan_shift.sh scx_top
