# Place and route

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/ondes_plx.v
PNR_SDC_FUNC ?= constraints/ondes_plx_func.sdc
PNR_SDC_SHIFT ?= constraints/ondes_plx_shift.sdc
PNR_LONGLIFE_SDC ?= build/longlife/longlife.sdc
PNR_CLOCK_NDR ?= build/longlife/clock_ndr.tcl
# Settings of the P&R tool's own, sourced after each stage's database, kept in tools/ when there are any
PNR_TOOL_SETTINGS ?=
# Router settings of its own for the route stage, kept in tools/ when there are any
PNR_ROUTE_HOOK ?=
PNR_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

# The clk_reg window promised to the chip, which the hold margins between clk and clk_reg carry
PNR_WINDOW_EARLY = $(VIEWS_PROMISE_EARLY)
PNR_WINDOW_LATE = $(VIEWS_PROMISE_LATE)

export PNR_DIR PNR_WINDOW_EARLY PNR_WINDOW_LATE PNR_NETLIST PNR_SDC_FUNC PNR_SDC_SHIFT PNR_CLOCK_NDR PNR_TOOL_SETTINGS PNR_ROUTE_HOOK PNR_MACROS KIT_DIR PLATFORM_DIR

# The P&R tool and its options come from tools/tools.mk, which the top Makefile includes first.
pnr_run = $(if $(PNR),$(PNR),$(error PNR is not set, include tools/tools.mk ahead of flow/flow.mk)) \
	-log $(PNR_DIR)/logs/$(or $(2),$(1)).log flow/$(1).tcl

PNR_COMMON := flow/common.tcl flow/read_views.tcl flow/kit_rc.tcl flow/sram_clocks.tsv
PNR_SDC := $(wildcard constraints/*.sdc) $(PNR_LONGLIFE_SDC)

.PHONY: pnr pnr-setup pnr-floorplan pnr-scan pnr-pdn pnr-place pnr-report pnr-image \
	pnr-stitch pnr-spares pnr-cts pnr-shift-hold pnr-route pnr-repair pnr-trunk-eco pnr-crossing-check pnr-congestion-map pnr-gds pnr-final-image pnr-summary \
	check-chains check-floorplan test-check-floorplan clean-pnr

pnr: pnr-report pnr-image check-floorplan pnr-summary pnr-crossing-check pnr-gds pnr-final-image pnr-congestion-map
pnr-setup: $(PNR_DIR)/setup.odb
pnr-floorplan: $(PNR_DIR)/floorplan.odb
pnr-scan: $(PNR_DIR)/scan.odb
pnr-pdn: $(PNR_DIR)/pdn.odb
pnr-place: $(PNR_DIR)/place.odb
pnr-stitch: $(PNR_DIR)/stitch.odb
pnr-spares: $(PNR_DIR)/spares.odb
pnr-cts: $(PNR_DIR)/cts.odb
pnr-shift-hold: $(PNR_DIR)/shift_hold.odb
pnr-route: $(PNR_DIR)/final.odb
pnr-repair: $(PNR_DIR)/repair.odb
pnr-trunk-eco: $(PNR_DIR)/trunk_eco.odb
pnr-summary: $(PNR_DIR)/reports/summary.txt
pnr-report: $(PNR_DIR)/reports/timing_func.rpt $(PNR_DIR)/reports/timing_shift.rpt
pnr-image: $(PNR_DIR)/reports/place.png

$(PNR_DIR)/logs $(PNR_DIR)/reports:
	mkdir -p $@

# Stages, each from the database of the one before
$(PNR_DIR)/setup.odb: flow/setup.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR_SDC) | $(PNR_DIR)/logs
	$(call pnr_run,setup)

$(PNR_DIR)/floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_DIR)/setup.odb
	$(call pnr_run,floorplan)

$(PNR_DIR)/scan.odb: flow/scan.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb
	$(call pnr_run,scan)

$(PNR_DIR)/pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/scan.odb
	$(call pnr_run,pdn)

$(PNR_DIR)/place.odb: flow/place.tcl $(PNR_COMMON) $(PNR_DIR)/pdn.odb
	$(call pnr_run,place)

$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb

$(PNR_DIR)/stitch.odb: flow/stitch.tcl $(PNR_COMMON) $(PNR_DIR)/place.odb
	$(call pnr_run,stitch)

$(PNR_DIR)/ondes_plx.scan: $(PNR_DIR)/stitch.odb

$(PNR_DIR)/spares.odb: flow/spares.tcl flow/spare_kinds.tsv $(PNR_COMMON) $(PNR_DIR)/stitch.odb
	$(call pnr_run,spares)

$(PNR_DIR)/spare_cells.tsv: $(PNR_DIR)/spares.odb

$(PNR_DIR)/cts.odb: flow/cts.tcl $(PNR_COMMON) $(PNR_CLOCK_NDR) $(PNR_DIR)/spares.odb
	$(call pnr_run,cts)

$(PNR_DIR)/shift_hold.odb: flow/shift_hold.tcl $(PNR_COMMON) $(PNR_DIR)/cts.odb
	$(call pnr_run,shift_hold)

$(PNR_DIR)/route.odb: flow/route.tcl $(PNR_COMMON) $(PNR_ROUTE_HOOK) $(PNR_DIR)/shift_hold.odb
	$(call pnr_run,route)

# Repair on extracted parasitics, a few rounds while they gain
# Each round's parasitics come from the views' extraction recipe, with each corner's capacitance scaled as the views scale it.
PNR_REPAIR_ROUNDS ?= 3

$(PNR_DIR)/repair.odb: flow/repair_rounds.tcl flow/repair.tcl flow/views_extract.tcl flow/views_common.tcl flow/views_spef.py \
		$(PNR_COMMON) $(PNR_ROUTE_HOOK) $(PNR_DIR)/route.odb
	rm -rf $(PNR_DIR)/repair $(PNR_DIR)/reports/repair* $(PNR_DIR)/reports/*_repair_*
	PNR_COMMAND='$(PNR)' PNR_REPAIR_ROUNDS=$(PNR_REPAIR_ROUNDS) \
		PNR_REPAIR_CAP_SCALES='slow $(VIEWS_CAP_SCALE_slow) fast $(VIEWS_CAP_SCALE_fast)' \
		tclsh flow/repair_rounds.tcl > $(PNR_DIR)/logs/repair.log 2>&1 || { tail -20 $(PNR_DIR)/logs/repair.log; exit 1; }
	@grep '^repair:' $(PNR_DIR)/logs/repair.log

$(PNR_DIR)/trunk_eco.odb: flow/trunk_eco.tcl $(PNR_COMMON) $(PNR_ROUTE_HOOK) scripts/clock_trunks.py $(PNR_CLOCK_NDR) \
		$(PNR_DIR)/repair.odb
	rm -f $(PNR_DIR)/reports/trunk_eco* $(PNR_DIR)/reports/*_trunk_eco_*
	$(call pnr_run,trunk_eco)

$(PNR_DIR)/final.odb $(PNR_DIR)/routed.def: $(PNR_DIR)/trunk_eco.odb

# Final DEF, extracted as read back from the file
# A reader that takes each net's wiring in the order written can leave a pin apart from the rest where
# the geometry joins it, which LVS does not see. Each net whose extracted wiring leaves a pin apart gets
# its wiring written in layer order, and the DEF is extracted again and must have none left. With no such
# net the first pass is the check, and the DEF goes on unchanged.
DEF_EXTRACT = DEF_EXTRACT_LEFS="$(PNR_LEFS)" DEF_EXTRACT_RULES=$(VIEWS_RULES) $(OPENROAD) -no_init -no_splash -threads 4 -exit
$(PNR_DIR)/final.def: flow/def_extract.tcl scripts/def_net_order.py $(PNR_DIR)/routed.def | $(PNR_DIR)/reports
	DEF_EXTRACT_DEF=$(PNR_DIR)/routed.def DEF_EXTRACT_SPEF=$(PNR_DIR)/routed.spef $(DEF_EXTRACT) \
		-log $(PNR_DIR)/logs/def_extract_routed.log flow/def_extract.tcl > /dev/null || { tail -20 $(PNR_DIR)/logs/def_extract_routed.log; exit 1; }
	python3 scripts/def_net_order.py --def $(PNR_DIR)/routed.def --spef $(PNR_DIR)/routed.spef \
		--out $(PNR_DIR)/final_ordered.def --report $(PNR_DIR)/reports/net_order.rpt
	if grep -q '^open' $(PNR_DIR)/reports/net_order.rpt; then \
		DEF_EXTRACT_DEF=$(PNR_DIR)/final_ordered.def DEF_EXTRACT_SPEF=$(PNR_DIR)/final_ordered.spef $(DEF_EXTRACT) \
			-log $(PNR_DIR)/logs/def_extract_final.log flow/def_extract.tcl > /dev/null \
			|| { tail -20 $(PNR_DIR)/logs/def_extract_final.log; exit 1; }; \
		python3 scripts/def_net_order.py --def $(PNR_DIR)/final_ordered.def --spef $(PNR_DIR)/final_ordered.spef \
			--report $(PNR_DIR)/reports/net_order_final.rpt --check || exit 1; \
	fi
	rm -f $(PNR_DIR)/routed.spef $(PNR_DIR)/final_ordered.spef
	mv $(PNR_DIR)/final_ordered.def $@

# Stream of the routed layout, merged by KLayout with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
PNR_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(PNR_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef))
PNR_CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(PNR_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

pnr-gds: $(PNR_DIR)/ondes_plx.gds
pnr-final-image: $(PNR_DIR)/reports/final.png
pnr-crossing-check: $(PNR_DIR)/reports/crossing_hold.rpt $(PNR_DIR)/reports/crossing_setup.rpt

# Picture of the first global route's usage bands and overflow over the placed cells and SRAMs
pnr-congestion-map: $(PNR_DIR)/reports/congestion.png

# Usage of every gcell at the first global route, routed again on the route stage's input
$(PNR_DIR)/reports/usage_route_first.rpt: scripts/gcell_usage.tcl $(PNR_COMMON) $(PNR_ROUTE_HOOK) $(PNR_DIR)/route.odb
	GCELL_USAGE=$@ $(PNR) -log $(PNR_DIR)/logs/gcell_usage.log scripts/gcell_usage.tcl

$(PNR_DIR)/reports/congestion.png: scripts/congestion_map.py $(PNR_DIR)/route.odb $(PNR_DIR)/reports/usage_route_first.rpt
	python3 scripts/congestion_map.py --def $(PNR_DIR)/shift_hold.def --overflow $(PNR_DIR)/reports/overflow_route_first.rpt \
		--usage $(PNR_DIR)/reports/usage_route_first.rpt \
		$(foreach macro,$(PNR_MACROS),--lef $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)) \
		--png $@

# Picture of the routed layout
$(PNR_DIR)/reports/final.png: flow/route_image.tcl $(PNR_DIR)/final.def | $(PNR_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(PNR_DIR)/logs/route_image.log flow/route_image.tcl

# Small picture of the routed layout for the README, written into runs/
layout-picture: flow/route_image.tcl $(PNR_DIR)/final.def
	PNR_IMAGE=runs/layout.png PNR_IMAGE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(PNR_DIR)/logs/layout_picture.log flow/route_image.tcl

.PHONY: layout-picture

$(PNR_DIR)/ondes_plx.gds: flow/gds.py $(PNR_DIR)/final.def | $(PNR_DIR)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(PNR_DIR)/final.def -rd gds=$@ -rd technology=$(KLAYOUT_TECH) \
		-rd lefs="$(PNR_LEFS)" -rd cell_gds="$(PNR_CELL_GDS)" > $(PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(PNR_DIR)/logs/gds.log

# Placed timing at the slow corner, one mode a run
$(PNR_DIR)/reports/timing_%.rpt: flow/report.tcl $(PNR_COMMON) $(PNR_DIR)/place.odb $(PNR_SDC) | $(PNR_DIR)/reports
	PNR_MODE=$* $(call pnr_run,report,report_$*)

# Picture of the placed layout, drawn by OpenROAD from the DEF without a window
$(PNR_DIR)/reports/place.png: flow/image.tcl $(PNR_DIR)/place.def | $(PNR_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(PNR_DIR)/logs/image.log flow/image.tcl

# Trace the scan chains of the routed design against the scan view
check-chains: $(PNR_DIR)/final.def $(PNR_DIR)/ondes_plx.scan
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/logs/check_chains.log flow/check_chains.tcl > /dev/null \
		|| { grep -E '^(FAIL|chains)' $(PNR_DIR)/logs/check_chains.log; exit 1; }
	@grep -E '^chains: [0-9]+ links' $(PNR_DIR)/logs/check_chains.log

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/place.def
	CHECK_DEF=$(PNR_DIR)/place.def CHECK_SETTINGS=$(PNR_DIR)/settings.tcl \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a damaged copy of the placed design
test-check-floorplan: $(PNR_DIR)/place.def
	python3 tests/test_check_floorplan.py --def $(PNR_DIR)/place.def --settings $(PNR_DIR)/settings.tcl \
		--work $(PNR_DIR)/damaged --openroad $(OPENROAD)

clean-pnr:
	rm -rf $(PNR_DIR)

# Netlist of a stage, for equivalence and simulation
$(PNR_DIR)/%.v: flow/netlist.tcl $(PNR_COMMON) $(PNR_DIR)/%.odb
	PNR_NETLIST_STAGE=$* $(call pnr_run,netlist,netlist_$*)

# Constraint check on a stage, failing on an unconstrained endpoint, a loop,
# an unclocked register or a constraint whose objects match nothing
# ssr_rst_n enters the SSR reset synchronizers' first stages as data. The port has no clock, so the timer
# lists those two inputs as unconstrained, although the resets' maximum delay holds the path and sign-off
# judges the synchronizers as crossings. They are the only endpoints that the check lets stand.
PNR_CHECK_STAGE ?= place
PNR_CHECK_UNCLOCKED = sync_ssr_read_reset.stages[0]$$_DFF_PN0_/D sync_ssr_write_reset.stages[0]$$_DFF_PN0_/D
check-constraints: check-constraints-func check-constraints-shift

check-constraints-%: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb $(PNR_SDC) | $(PNR_DIR)/logs
	PNR_MODE=$* PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(call pnr_run,check_setup,check_setup_$*)
	@log=$(PNR_DIR)/logs/check_setup_$*.log; \
	endpoints=$$(awk '/unconstrained endpoints/ { list = 1; next } list && /^  / { print $$1; next } { list = 0 }' $$log \
		| grep -v -x -F $(foreach pin,$(PNR_CHECK_UNCLOCKED),-e '$(pin)')); \
	if [ -n "$$endpoints" ] || grep -P 'STA-[0-9]+\].*(not found|does nothing)|no clock|combinational loop|Warning: There (is|are) (?!.*unconstrained endpoints)' $$log; then \
		echo "$$endpoints" | head -20; \
		echo "check-constraints: $* on $(PNR_CHECK_STAGE) failed, see $$log"; exit 1; \
	else echo 'check-constraints: $* on $(PNR_CHECK_STAGE) clean, except the synchronizer inputs $(PNR_CHECK_UNCLOCKED)'; fi

.PHONY: check-constraints

# Worst slack of a stage, one mode and check a run: setup at the slow corner, hold at the fast one
PNR_SUMMARY_STAGES = place stitch cts shift_hold route repair trunk_eco
PNR_SLACKS = $(foreach stage,$(PNR_SUMMARY_STAGES),$(foreach mode,func shift,$(foreach check,setup hold,\
	$(PNR_DIR)/reports/slack/$(stage)_$(mode)_$(check).txt)))
export PNR_SUMMARY_STAGES

define slack_rule
$(PNR_DIR)/reports/slack/$(1)_%.txt: flow/slack.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/$(1).odb | $(PNR_DIR)/reports
	PNR_STAGE=$(1) PNR_MODE=$$(word 1,$$(subst _, ,$$*)) PNR_CHECK=$$(word 2,$$(subst _, ,$$*)) \
		$$(call pnr_run,slack,slack_$(1)_$$*)
endef
$(foreach stage,$(PNR_SUMMARY_STAGES),$(eval $(call slack_rule,$(stage))))

$(PNR_DIR)/reports/summary.txt: flow/summary.tcl $(PNR_SLACKS)
	tclsh flow/summary.tcl
	@cat $@

# The constraint gate must fail on the placed design before stitching,
# whose 8,173 scan inputs are still open and so unconstrained
test-check-constraints: $(PNR_DIR)/place.odb
	@mkdir -p build/reports
	@if $(MAKE) --no-print-directory check-constraints-func PNR_CHECK_STAGE=place > build/reports/check_constraints_place.log 2>&1; then \
		echo "test-check-constraints: the gate passed an unstitched design"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E 'unconstrained endpoints' build/reports/check_constraints_place.log | head -1; \
		echo "test-check-constraints: the gate failed the unstitched design, as it must"; echo "1 passed, 0 failed"; fi

.PHONY: test-check-constraints
