TOP := scx_top
TOP_DIR := build/$(TOP)
TOP_THREADS := 4
TOP_ROUTE_THREADS := 12
TOP_EARLY_NETLIST := $(TOP_DIR)/1_synth.v

# PARTITION VIEWS
# The top reads the partition's abstract and its slow and fast timing views.
PART_VIEW_DIR ?= $(PART_DIR)/views
TOP_PART_LEF := $(PART_VIEW_DIR)/$(PART).lef
TOP_PART_SLOW := $(PART_VIEW_DIR)/$(PART)_slow.lib
TOP_PART_FAST := $(PART_VIEW_DIR)/$(PART)_fast.lib
TOP_PART_VIEWS := $(TOP_PART_LEF) $(TOP_PART_SLOW) $(TOP_PART_FAST)

# RTL FILES
# The design's file list without the macro models and the bench. The
# partition's files stay in it, and synthesis keeps the partition a black box.
TOP_RTL := $(shell if [ -f design.json ]; then python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("macros/","tb/"))))' design.json; else ls rtl/*.sv; fi)

# STAGES
# Each stage's stamp hashes its scripts and the database or netlist that it
# starts from, so a stage reruns only when the content of an input changes.
# The earlier stage is built first, as an order-only prerequisite of the stamp.
TOP_ENV := BUILD_DIR=build THREADS=$(TOP_THREADS) RTL_FILES="$(TOP_RTL)" PART_LEF=$(TOP_PART_LEF) PART_GDS=$(PART_DIR)/6_final.gds \
	PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST)
TOP_COMMON := flow/top_common.tcl flow/procs.tcl tech/margins.tcl tech/layer_rc.tcl $(TOP_PART_VIEWS)
TOP_SDC := constraints/$(TOP)_flow.sdc constraints/$(TOP)_func.sdc constraints/$(TOP)_crossings.sdc

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "$(1): $(TOP)"
	@start=$$(date +%s); \
	if ! $(TOP_ENV) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1; then \
		tail -n 30 $(TOP_DIR)/logs/$(1).log; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(TOP_DIR)/logs/$(1).seconds; \
	echo "$(1): done in $$(cat $(TOP_DIR)/logs/$(1).seconds) s"
endef

.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-cts top-groute top-droute top-eco top-eco-flat top-final top-picture

# SYNTHESIS
# The partition is a black box from its slow view, and the top's own logic is
# mapped. The stage fails when the top's own cells exceed the ceiling.
top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/stamps/synth: FORCE | $(TECH_DIR)/tech.tcl $(TOP_PART_SLOW)
	$(call stamp,flow/top_synth.tcl tech/margins.tcl $(TECH_DIR)/tech.tcl $(TOP_PART_SLOW) $(TOP_RTL))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	$(call top_stage,synth,yosys -c flow/top_synth.tcl)
	@cat $(TOP_DIR)/reports/synth_cells.txt

# SCAN
top-scan: $(TOP_DIR)/2_scan.odb

$(TOP_DIR)/stamps/scan: FORCE | $(TOP_DIR)/1_synth.v
	$(call stamp,flow/top_scan.tcl $(TOP_COMMON) $(TOP_DIR)/1_synth.v)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/stamps/scan
	$(call top_stage,scan,$(OPENROAD) flow/top_scan.tcl)
	@cat $(TOP_DIR)/reports/scan.txt

# FLOORPLAN
top-floorplan: $(TOP_DIR)/3_floorplan.odb

$(TOP_DIR)/stamps/floorplan: FORCE | $(TOP_DIR)/2_scan.odb
	$(call stamp,flow/top_floorplan.tcl $(TOP_COMMON) $(TOP_DIR)/2_scan.odb)

$(TOP_DIR)/3_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,$(OPENROAD) flow/top_floorplan.tcl)
	@cat $(TOP_DIR)/reports/floorplan.txt

# The write ports' channel order is checked before the grid is built, and the
# check must fail on a copy with one of channel 2's pins west of channel 1.
.PHONY: check-top-floorplan
check-top-floorplan: $(TOP_DIR)/3_floorplan.odb
	$(call top_stage,check_floorplan,CHECK_DB=$(TOP_DIR)/3_floorplan.odb CHECK_REPORT=$(TOP_DIR)/reports/check_floorplan.txt $(OPENROAD) tests/check_top_floorplan.tcl)
	@cat $(TOP_DIR)/reports/check_floorplan.txt
	$(call top_stage,floorplan_faults,CHECK_DB=$(TOP_DIR)/3_floorplan.odb BAD_DB=$(TOP_DIR)/floorplan_faults.odb $(OPENROAD) tests/cases/top_floorplan_faults.tcl)
	@if CHECK_DB=$(TOP_DIR)/floorplan_faults.odb CHECK_REPORT=$(TOP_DIR)/reports/check_floorplan_faults.txt \
		$(OPENROAD) tests/check_top_floorplan.tcl > $(TOP_DIR)/logs/check_floorplan_faults.log 2>&1; then \
		echo "check_top_floorplan passed a floorplan with a planted fault"; exit 1; \
	fi
	@grep -q "FAIL order: 1 pins of write port 2 lie west of write port 1" $(TOP_DIR)/reports/check_floorplan_faults.txt || \
		{ cat $(TOP_DIR)/reports/check_floorplan_faults.txt; echo "check_top_floorplan missed the planted fault"; exit 1; }
	@echo "check_top_floorplan: fails on the planted fault"

# POWER GRID
top-pdn: $(TOP_DIR)/4_pdn.odb

$(TOP_DIR)/stamps/pdn: FORCE | $(TOP_DIR)/3_floorplan.odb check-top-floorplan
	$(call stamp,flow/top_pdn.tcl $(TOP_COMMON) $(TOP_DIR)/3_floorplan.odb)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_stage,pdn,$(OPENROAD) flow/top_pdn.tcl)

# PLACEMENT
top-place: $(TOP_DIR)/5_place.odb

$(TOP_DIR)/stamps/place: FORCE | $(TOP_DIR)/4_pdn.odb
	$(call stamp,flow/top_place.tcl flow/top_scan_stitch.tcl flow/top_report.tcl flow/report.tcl $(TOP_SDC) \
		$(TOP_COMMON) $(TOP_DIR)/4_pdn.odb)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/stamps/place
	$(call top_stage,place,$(OPENROAD) flow/top_place.tcl)
	@cat $(TOP_DIR)/reports/place.txt

# CLOCK TREE
top-cts: $(TOP_DIR)/5_2_cts.odb

$(TOP_DIR)/stamps/cts: FORCE | $(TOP_DIR)/5_place.odb
	$(call stamp,flow/top_cts.tcl flow/scan_order.tcl flow/port_registers.tcl flow/top_report.tcl flow/report.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_DIR)/5_place.odb)

$(TOP_DIR)/5_2_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,cts,$(OPENROAD) flow/top_cts.tcl)
	@cat $(TOP_DIR)/reports/cts.txt
	@grep -E "^(clock_|port_|partition_|pclk_clock)" $(TOP_DIR)/reports/cts_clock.txt

# GLOBAL ROUTE
top-groute: $(TOP_DIR)/5_3_grt.odb

$(TOP_DIR)/stamps/groute: FORCE | $(TOP_DIR)/5_2_cts.odb
	$(call stamp,flow/top_groute.tcl flow/top_report.tcl flow/report.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_DIR)/5_2_cts.odb)

$(TOP_DIR)/5_3_grt.odb: $(TOP_DIR)/stamps/groute
	$(call top_stage,global_route,$(OPENROAD) flow/top_groute.tcl)
	@cat $(TOP_DIR)/reports/grt.txt

# DETAILED ROUTE
# The stage refuses to start on global-route overflow or a setup miss.
# When it ends with router markers, and only then, it runs again in its
# resume mode, twice at most: a new session routes the failed database
# once more before it repairs anything. In release_1_3 a resumed route
# cleared the marker that 64 iterations and two reroutes in the first
# session had left, and a second resumed route read none of the four
# markers that the first one's own reroutes had left.
top-droute: $(TOP_DIR)/5_4_route.odb

$(TOP_DIR)/stamps/droute: FORCE | $(TOP_DIR)/5_3_grt.odb
	$(call stamp,flow/top_droute.tcl flow/top_report.tcl flow/report.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_DIR)/5_3_grt.odb)

DROUTE_RUN = $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/top_droute.tcl

$(TOP_DIR)/5_4_route.odb: $(TOP_DIR)/stamps/droute
	@mkdir -p $(TOP_DIR)/logs
	@rm -f $(TOP_DIR)/5_4_route_failed.odb $(TOP_DIR)/reports/route.txt
	@echo "detail_route: $(TOP)"
	@start=$$(date +%s); \
	if ! $(DROUTE_RUN) > $(TOP_DIR)/logs/detail_route.log 2>&1; then \
		tail -n 30 $(TOP_DIR)/logs/detail_route.log; \
		for resume in 1 2; do \
			grep -q '^router_violations [1-9]' $(TOP_DIR)/reports/route.txt 2>/dev/null && \
				[ -f $(TOP_DIR)/5_4_route_failed.odb ] || exit 1; \
			echo "detail_route: resume $$resume on $$(sed -n 's/^router_violations //p' $(TOP_DIR)/reports/route.txt) markers"; \
			if DROUTE_RESUME=1 $(DROUTE_RUN) > $(TOP_DIR)/logs/detail_route_resume$$resume.log 2>&1; then break; fi; \
			tail -n 30 $(TOP_DIR)/logs/detail_route_resume$$resume.log; \
			[ $$resume -lt 2 ] || exit 1; \
		done; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(TOP_DIR)/logs/detail_route.seconds; \
	echo "detail_route: done in $$(cat $(TOP_DIR)/logs/detail_route.seconds) s"
	@cat $(TOP_DIR)/reports/route.txt

# ECO
# The partition's ECO script, on the top's common settings, with the detailed
# router's thread count. At the top it also repairs slew and capacitance.
top-eco: $(TOP_DIR)/5_5_eco.odb

$(TOP_DIR)/stamps/eco: FORCE | $(TOP_DIR)/5_4_route.odb
	$(call stamp,flow/eco.tcl flow/report.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_DIR)/5_4_route.odb)

$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/stamps/eco
	@mkdir -p $(TOP_DIR)/logs
	@echo "eco: $(TOP)"
	@start=$$(date +%s); input=$(TOP_DIR)/5_4_route; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		if ! $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) COMMON=top_common ECO_REPAIR_DESIGN=1 ECO_ROUND=$$round ECO_DB=$$input.odb ECO_SPEF=$$input.spef \
			ECO_OUT=$(TOP_DIR)/5_5_eco_$$round.odb ECO_OUT_SPEF=$(TOP_DIR)/5_5_eco_$$round.spef \
			$(OPENROAD) flow/eco.tcl > $(TOP_DIR)/logs/eco_$$round.log 2>&1; then \
			tail -n 30 $(TOP_DIR)/logs/eco_$$round.log; exit 1; \
		fi; \
		input=$(TOP_DIR)/5_5_eco_$$round; \
		if grep -q "^round $$round clean" $(TOP_DIR)/reports/eco.txt; then break; fi; \
	done; \
	cp $$input.spef $(TOP_DIR)/5_5_eco.spef; \
	cp $$input.odb $(TOP_DIR)/5_5_eco.odb; \
	echo "$$(( $$(date +%s) - start ))" > $(TOP_DIR)/logs/eco.seconds; \
	echo "eco: done in $$(cat $(TOP_DIR)/logs/eco.seconds) s"
	@cat $(TOP_DIR)/reports/eco.txt

# FLAT MARGIN ECO
# One more ECO round, in which the flow SDC gives the paths that the
# partition's views read better than flat timing their margin. It starts
# from the ECO's result and is the finish stage's input.
top-eco-flat: $(TOP_DIR)/5_6_eco_flat.odb

$(TOP_DIR)/stamps/eco_flat: FORCE | $(TOP_DIR)/5_5_eco.odb
	$(call stamp,flow/eco.tcl flow/report.tcl flow/top_flat_common.tcl constraints/scx_top_flat_eco.sdc $(TOP_SDC) $(TOP_COMMON) \
		$(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef)

$(TOP_DIR)/5_6_eco_flat.odb: $(TOP_DIR)/stamps/eco_flat
	$(call top_stage,eco_flat,THREADS=$(TOP_ROUTE_THREADS) COMMON=top_flat_common ECO_REPAIR_DESIGN=1 ECO_ROUND=flat \
		ECO_DB=$(TOP_DIR)/5_5_eco.odb ECO_SPEF=$(TOP_DIR)/5_5_eco.spef \
		ECO_OUT=$(TOP_DIR)/5_6_eco_flat.odb ECO_OUT_SPEF=$(TOP_DIR)/5_6_eco_flat.spef $(OPENROAD) flow/eco.tcl)
	@grep "^round flat" $(TOP_DIR)/reports/eco.txt

# FINISH
# Fill, final checks, the database, netlist, parasitics and the GDS with the
# partitions' layouts merged in.
top-final: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/stamps/final: FORCE | $(TOP_DIR)/5_6_eco_flat.odb $(PART_DIR)/6_final.gds
	$(call stamp,flow/top_finish.tcl flow/stream_gds.py flow/top_report.tcl flow/report.tcl $(TOP_SDC) $(TOP_COMMON) \
		$(TOP_DIR)/5_6_eco_flat.odb $(PART_DIR)/6_final.gds)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/final
	$(call top_stage,finish,$(OPENROAD) flow/top_finish.tcl)
	@cat $(TOP_DIR)/reports/final.txt

$(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# LAYOUT PICTURE
# The partitions and the beat buffer macros are outlined and named.
top-picture: $(TOP_DIR)/6_final.gds
	klayout -zz -rd gds=$(TOP_DIR)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd outline="$(PART) fakeregfile_128x64" -rd macro_lef=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		-rd width=800 -rd png=runs/$(TOP)_layout.png -r flow/layout_picture.py

# HAND-OFF VIEWS
# The top's abstract and a timing model for each corner, each from a session
# of its own, beside the GDS, netlist, parasitics and SDC of the finish stage.
TOP_VIEWS := $(TOP_DIR)/views/$(TOP).lef $(TOP_DIR)/views/$(TOP)_slow.lib $(TOP_DIR)/views/$(TOP)_fast.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_DIR)/stamps/views: FORCE | $(TOP_DIR)/6_final.odb
	$(call stamp,flow/top_views.tcl constraints/$(TOP)_func.sdc constraints/$(TOP)_crossings.sdc $(TOP_PART_VIEWS) \
		$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.v $(PART_DIR)/6_final.v $(PART_DIR)/6_final.spef)

$(TOP_DIR)/views/$(TOP).lef: $(TOP_DIR)/stamps/views
	$(call top_stage,views_lef,VIEW=lef $(OPENROAD) flow/top_views.tcl)

$(TOP_DIR)/views/$(TOP)_%.lib: $(TOP_DIR)/stamps/views
	$(call top_stage,views_$*,VIEW=lib CORNER=$* $(OPENROAD) flow/top_views.tcl)
