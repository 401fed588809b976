THREADS := 6
PART := scx_part
PART_DIR := build/$(PART)
TECH_DIR := build/tech
PART_EARLY_DB := $(PART_DIR)/5_1_global.odb
PART_VIEWS_DB ?= $(PART_DIR)/6_final.odb
PART_VIEWS_SPEF ?= $(if $(filter %/6_final.odb,$(PART_VIEWS_DB)),$(PART_DIR)/6_final.spef)
PART_CORNERS := slow typical fast

# RTL FILES
# The design's own file list, without the macro models that synthesis takes
# as black boxes from their Liberty.
PART_JSON := designs/$(PART).json
PART_RTL := $(shell if [ -f $(PART_JSON) ]; then python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("macros/","tb/"))))' $(PART_JSON); else ls rtl/*.sv; fi)

# CONTENT STAMPS
# A stage reruns when the content of an input changes, never on dates alone,
# because the build folder outlives the checkout. Each stamp holds the hashes
# of the stage's scripts and of the database or netlist that it starts from,
# with the tool versions, and is rewritten only when that text changes. The
# earlier stage is built first, as an order-only prerequisite of the stamp.
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | head -1; openroad -version 2>/dev/null | head -1)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "$(TOOL_VERSIONS) $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A stage's log and wall time go to the build folder, and a failing stage
# prints the end of its log.
define run_stage
	@mkdir -p $(PART_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! DESIGN=$(PART) BUILD_DIR=build THREADS=$(THREADS) RTL_FILES="$(PART_RTL)" $(3) > $(PART_DIR)/logs/$(1).log 2>&1; then \
		tail -n 30 $(PART_DIR)/logs/$(1).log; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(PART_DIR)/logs/$(1).seconds; \
	echo "$(1): done in $$(cat $(PART_DIR)/logs/$(1).seconds) s"
endef

OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON := flow/common.tcl flow/procs.tcl flow/$(PART).tcl tech/margins.tcl tech/layer_rc.tcl $(TECH_DIR)/tech.tcl
PART_SDC := constraints/$(PART)_flow.sdc constraints/$(PART)_func.sdc

.PHONY: tech part-synth part-scan part-floorplan part-pdn part-global part-place part-cts part-groute part-droute part-eco part-final part-views part-picture ci-flow ci-floorplan FORCE
FORCE:

# TECHNOLOGY SET-UP
tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/stamp: FORCE
	$(call stamp,tech/setup.tcl,$(FLOW_HOME) $(shell ls -l $(FLOW_HOME)/platforms/asap7/lib/NLDM $(FLOW_HOME)/platforms/asap7/lef | sha256sum))

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/stamp
	@echo "tech: $(TECH_DIR)"
	@tclsh tech/setup.tcl $(TECH_DIR)

# SYNTHESIS
part-synth: $(PART_DIR)/1_synth.v

$(PART_DIR)/stamps/synth: FORCE | $(TECH_DIR)/tech.tcl
	$(call stamp,flow/synth.tcl flow/$(PART).tcl tech/margins.tcl $(TECH_DIR)/tech.tcl $(PART_RTL))

$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/synth
	$(call run_stage,synth,$(PART),yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(PART_DIR)/reports/synth_stat.txt | head -2

# SCAN
part-scan: $(PART_DIR)/2_scan.odb

$(PART_DIR)/stamps/scan: FORCE | $(PART_DIR)/1_synth.v
	$(call stamp,flow/scan.tcl $(FLOW_COMMON) $(PART_DIR)/1_synth.v)

$(PART_DIR)/2_scan.odb: $(PART_DIR)/stamps/scan
	$(call run_stage,scan,$(PART),$(OPENROAD) flow/scan.tcl)
	@cat $(PART_DIR)/reports/scan.txt

# FLOORPLAN
part-floorplan: $(PART_DIR)/3_floorplan.odb

$(PART_DIR)/stamps/floorplan: FORCE | $(PART_DIR)/2_scan.odb
	$(call stamp,flow/floorplan.tcl flow/$(PART)_floorplan.tcl $(FLOW_COMMON) $(PART_DIR)/2_scan.odb)

$(PART_DIR)/3_floorplan.odb: $(PART_DIR)/stamps/floorplan
	$(call run_stage,floorplan,$(PART),$(OPENROAD) flow/floorplan.tcl)
	@cat $(PART_DIR)/reports/floorplan.txt

# POWER GRID
part-pdn: $(PART_DIR)/4_pdn.odb

$(PART_DIR)/stamps/pdn: FORCE | $(PART_DIR)/3_floorplan.odb
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON) $(PART_DIR)/3_floorplan.odb)

$(PART_DIR)/4_pdn.odb: $(PART_DIR)/stamps/pdn
	$(call run_stage,pdn,$(PART),$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
part-global: $(PART_DIR)/5_1_global.odb
part-place: $(PART_DIR)/5_place.odb

$(PART_DIR)/stamps/global: FORCE | $(PART_DIR)/4_pdn.odb
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/4_pdn.odb)

$(PART_DIR)/5_1_global.odb: $(PART_DIR)/stamps/global
	$(call run_stage,global_place,$(PART),$(OPENROAD) flow/global_place.tcl)
	@cat $(PART_DIR)/reports/scan_chains.txt

$(PART_DIR)/stamps/place: FORCE | $(PART_DIR)/5_1_global.odb
	$(call stamp,flow/place.tcl flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_1_global.odb)

$(PART_DIR)/5_place.odb: $(PART_DIR)/stamps/place
	$(call run_stage,place,$(PART),$(OPENROAD) flow/place.tcl)
	@cat $(PART_DIR)/reports/place.txt

# VIEWS FOR THE TOP
# One session a corner, because with several corners loaded every view gets
# the slow clock-to-output. The views come from the routed partition and its
# extracted parasitics, with the clock tree propagated.
PART_VIEWS := $(PART_DIR)/views/$(PART).lef $(foreach corner,$(PART_CORNERS),$(PART_DIR)/views/$(PART)_$(corner).lib)
PART_VIEWS_ENV := VIEWS_DB=$(PART_VIEWS_DB) $(if $(PART_VIEWS_SPEF),SPEF=$(PART_VIEWS_SPEF) CLOCK_TREE_BUILT=1)
part-views: $(PART_VIEWS)

$(PART_DIR)/stamps/views: FORCE | $(PART_VIEWS_DB)
	$(call stamp,flow/views.tcl constraints/$(PART)_func.sdc $(FLOW_COMMON) $(PART_VIEWS_DB) $(PART_VIEWS_SPEF))

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/stamps/views
	$(call run_stage,views_lef,$(PART),$(PART_VIEWS_ENV) CORNERS=slow VIEW=lef $(OPENROAD) flow/views.tcl)

$(PART_DIR)/views/$(PART)_%.lib: $(PART_DIR)/stamps/views
	$(call run_stage,views_$*,$(PART),$(PART_VIEWS_ENV) CORNERS=$* VIEW=lib $(OPENROAD) flow/views.tcl)

# CI
# The partition through global placement. The stage stops on an SDC warning,
# and the check that follows on an unconstrained endpoint, an illegal macro or
# an unconnected supply.
ci-flow: $(PART_EARLY_DB)
	$(call run_stage,check_global,$(PART),$(OPENROAD) flow/check_global.tcl)
	@cat $(PART_DIR)/reports/check_global.txt

# The check must also fail on a copy with planted faults, each named in its
# report: a write-port pin on the north edge, a staging macro facing the core
# edge, a cell in a halo and a broken scan chain.
ci-floorplan: $(PART_EARLY_DB)
	$(call run_stage,check_floorplan,$(PART),CHECK_DB=$(PART_EARLY_DB) SCAN_DB=$(PART_DIR)/2_scan.odb CHECK_REPORT=$(PART_DIR)/reports/check_floorplan.txt $(OPENROAD) tests/check_floorplan.tcl)
	@cat $(PART_DIR)/reports/check_floorplan.txt
	$(call run_stage,floorplan_faults,$(PART),CHECK_DB=$(PART_EARLY_DB) BAD_DB=$(PART_DIR)/floorplan_faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl)
	@if CHECK_DB=$(PART_DIR)/floorplan_faults.odb SCAN_DB=$(PART_DIR)/2_scan.odb CHECK_REPORT=$(PART_DIR)/reports/check_floorplan_faults.txt \
		DESIGN=$(PART) $(OPENROAD) tests/check_floorplan.tcl > $(PART_DIR)/logs/check_floorplan_faults.log 2>&1; then \
		echo "check_floorplan passed a floorplan with planted faults"; exit 1; \
	fi
	@for fault in "pins: m_axi_awvalid is not" "on the west edge faces the edge" "lies in the halo of" "scan: chain"; do \
		grep -q "$$fault" $(PART_DIR)/reports/check_floorplan_faults.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan: fails on the planted faults"

# CLOCK TREE
part-cts: $(PART_DIR)/5_2_cts.odb

$(PART_DIR)/stamps/cts: FORCE | $(PART_DIR)/5_place.odb
	$(call stamp,flow/cts.tcl flow/scan_order.tcl flow/port_registers.tcl flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_place.odb)

$(PART_DIR)/5_2_cts.odb: $(PART_DIR)/stamps/cts
	$(call run_stage,cts,$(PART),$(OPENROAD) flow/cts.tcl)
	@cat $(PART_DIR)/reports/cts.txt
	@grep -E "^(clock_|port_)" $(PART_DIR)/reports/cts_clock.txt

# GLOBAL ROUTE
part-groute: $(PART_DIR)/5_3_grt.odb

$(PART_DIR)/stamps/groute: FORCE | $(PART_DIR)/5_2_cts.odb
	$(call stamp,flow/global_route.tcl flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_2_cts.odb)

$(PART_DIR)/5_3_grt.odb: $(PART_DIR)/stamps/groute
	$(call run_stage,global_route,$(PART),$(OPENROAD) flow/global_route.tcl)
	@cat $(PART_DIR)/reports/grt.txt

# DETAILED ROUTE
# The stage refuses to start on global-route overflow or a setup miss.
part-droute: $(PART_DIR)/5_4_route.odb

$(PART_DIR)/stamps/droute: FORCE | $(PART_DIR)/5_3_grt.odb
	$(call stamp,flow/detail_route.tcl flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_3_grt.odb)

$(PART_DIR)/5_4_route.odb: $(PART_DIR)/stamps/droute
	$(call run_stage,detail_route,$(PART),$(OPENROAD) flow/detail_route.tcl)
	@cat $(PART_DIR)/reports/route.txt

# ECO
# Rounds of repair on the routed database while extracted timing misses.
# With nothing to repair, the routed database passes through unchanged.
part-eco: $(PART_DIR)/5_5_eco.odb

$(PART_DIR)/stamps/eco: FORCE | $(PART_DIR)/5_4_route.odb
	$(call stamp,flow/eco.tcl flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_4_route.odb)

ECO_ROUNDS := 3
$(PART_DIR)/5_5_eco.odb: $(PART_DIR)/stamps/eco
	@mkdir -p $(PART_DIR)/logs
	@echo "eco: $(PART)"
	@start=$$(date +%s); input=$(PART_DIR)/5_4_route; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		if ! DESIGN=$(PART) BUILD_DIR=build THREADS=$(THREADS) ECO_ROUND=$$round ECO_DB=$$input.odb ECO_SPEF=$$input.spef \
			ECO_OUT=$(PART_DIR)/5_5_eco_$$round.odb ECO_OUT_SPEF=$(PART_DIR)/5_5_eco_$$round.spef \
			$(OPENROAD) flow/eco.tcl > $(PART_DIR)/logs/eco_$$round.log 2>&1; then \
			tail -n 30 $(PART_DIR)/logs/eco_$$round.log; exit 1; \
		fi; \
		input=$(PART_DIR)/5_5_eco_$$round; \
		if grep -q "^round $$round clean" $(PART_DIR)/reports/eco.txt; then break; fi; \
	done; \
	cp $$input.spef $(PART_DIR)/5_5_eco.spef; \
	cp $$input.odb $(PART_DIR)/5_5_eco.odb; \
	echo "$$(( $$(date +%s) - start ))" > $(PART_DIR)/logs/eco.seconds; \
	echo "eco: done in $$(cat $(PART_DIR)/logs/eco.seconds) s"
	@cat $(PART_DIR)/reports/eco.txt

# FINISH
# Fill, final checks, the database, netlist, parasitics and GDS.
part-final: $(PART_DIR)/6_final.odb

$(PART_DIR)/stamps/final: FORCE | $(PART_DIR)/5_5_eco.odb
	$(call stamp,flow/finish.tcl flow/stream_gds.py flow/report.tcl $(PART_SDC) $(FLOW_COMMON) $(PART_DIR)/5_5_eco.odb)

$(PART_DIR)/6_final.odb: $(PART_DIR)/stamps/final
	$(call run_stage,finish,$(PART),$(OPENROAD) flow/finish.tcl)
	@cat $(PART_DIR)/reports/final.txt

$(PART_DIR)/6_final.spef $(PART_DIR)/6_final.gds $(PART_DIR)/6_final.v: $(PART_DIR)/6_final.odb

# LAYOUT PICTURE
# The picture in runs/ is drawn from the final GDS by flow/layout_picture.py,
# with the bin SRAMs and the counter register files outlined and named.
PART_PICTURE_MACROS := fakeram_256x64 fakeregfile_64x64
part-picture: $(PART_DIR)/6_final.gds
	klayout -zz -rd gds=$(PART_DIR)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd outline="$(PART_PICTURE_MACROS)" -rd macro_lef="$(foreach macro,$(PART_PICTURE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)" \
		-rd width=800 -rd png=runs/$(PART)_layout.png -r flow/layout_picture.py
