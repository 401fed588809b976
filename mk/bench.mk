BENCH_COLLIDE_DIR := build/bench/collide
BENCH_COLLIDE_FAULT := $(abspath $(BENCH_COLLIDE_DIR))/fault

.PHONY: bench-collide

# MACRO COLLISION BENCH
# Every run of tests/run_bench.sh with unknown data on a same-edge read and write of one macro
# word, and with the beat buffer row check. A copy of the RTL with the slot overrun patch must
# then stop on the row check in the format test. The fault run leaves the collision data out,
# so that only the row check can stop it.
bench-collide:
	@rm -rf $(BENCH_COLLIDE_DIR)
	@mkdir -p $(BENCH_COLLIDE_FAULT)/tests
	@BENCH_BUILD=$(BENCH_COLLIDE_DIR)/rtl tests/run_bench.sh --collide > $(BENCH_COLLIDE_DIR)/bench.log 2>&1 || true
	@cp -r rtl macros tb model $(BENCH_COLLIDE_FAULT)/
	@cp tests/run_bench.sh $(BENCH_COLLIDE_FAULT)/tests/
	@patch -s -d $(BENCH_COLLIDE_FAULT) -p1 < tests/cases/bench_collide_slot_overrun.patch > $(BENCH_COLLIDE_DIR)/patch.log 2>&1 \
		|| echo "patch did not apply" >> $(BENCH_COLLIDE_DIR)/patch.log
	@BENCH_BUILD=$(BENCH_COLLIDE_FAULT)/build $(BENCH_COLLIDE_FAULT)/tests/run_bench.sh --row-check format \
		> $(BENCH_COLLIDE_DIR)/fault.log 2>&1 || true
	@bench=$$(grep -E '^all runs .*, [0-9]+ failed$$' $(BENCH_COLLIDE_DIR)/bench.log || true); \
	runs=$$(grep -cE '^test=.* (PASS|FAIL)' $(BENCH_COLLIDE_DIR)/bench.log || true); \
	caught=$$(grep -m1 -oE 'u_buffer\.g_lane\[[0-9]\]\.u_regfile\.u_macro\.u_collide_check: read and write of row [0-9]+' \
		$(BENCH_COLLIDE_FAULT)/build/test=format,seed=6.log 2>/dev/null || true); \
	verdict=PASS; \
	case "$$bench" in *", 0 failed") ;; *) verdict=FAIL; grep -m1 -E 'FAIL|failed' $(BENCH_COLLIDE_DIR)/bench.log || true ;; esac; \
	if [ "$$runs" -ne 13 ]; then verdict=FAIL; echo "$$runs bench runs, expected 13"; fi; \
	if [ -s $(BENCH_COLLIDE_DIR)/patch.log ]; then verdict=FAIL; cat $(BENCH_COLLIDE_DIR)/patch.log; fi; \
	if [ -z "$$caught" ] || ! grep -q 'format,seed=6 .* FAIL' $(BENCH_COLLIDE_DIR)/fault.log; then \
		verdict=FAIL; tail -n 3 $(BENCH_COLLIDE_DIR)/fault.log; caught="slot overrun not caught"; \
	fi; \
	echo "bench-collide: $$verdict ($${bench:-no bench result}; $$caught)"; \
	[ $$verdict = PASS ]
