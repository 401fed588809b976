# CI
# Sign-off's function checks at both levels, the partition flow through global
# placement with its floorplan check, early constraint checks on both levels,
# the four-state reset check, the partition's scan shift and the macro
# collision bench. Nine steps in all: two function runs, the flow check, the
# floorplan check, two early runs, the reset check, the scan shift and the
# collision bench.

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-checks

ci: ci-function ci-flow ci-floorplan ci-early ci-checks bench-collide
	@echo "ci: 9 passed, 0 failed"

ci-function:
	signoff run signoff/scx_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/scx_part.function
	signoff run signoff/scx_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/scx_top.function

# CI does not route, so the top is synthesized against views of the placed
# partition rather than the routed one.
ci-early: ci-flow
	$(MAKE) part-views top-synth PART_VIEWS_DB=$(PART_DIR)/5_place.odb
	signoff run signoff/scx_part.toml --early $(PART_EARLY_DB) -j $(SIGNOFF_JOBS) --out build/ci/scx_part.early
	signoff run signoff/scx_top.toml --early $(TOP_EARLY_NETLIST) -j $(SIGNOFF_JOBS) --out build/ci/scx_top.early

ci-checks: ci-early
	$(MAKE) check-reset check-scan
