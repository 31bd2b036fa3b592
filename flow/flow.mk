# Place and route

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/ondes_plx.v
PNR_SDC_FUNC ?= constraints/ondes_plx_func.sdc
PNR_SDC_SHIFT ?= constraints/ondes_plx_shift.sdc
PNR_LONGLIFE_SDC ?= build/longlife/longlife.sdc
PNR_CLOCK_NDR ?= build/longlife/clock_ndr.tcl
PNR_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

export PNR_DIR PNR_NETLIST PNR_SDC_FUNC PNR_SDC_SHIFT PNR_CLOCK_NDR PNR_MACROS KIT_DIR PLATFORM_DIR

# The P&R tool and its options come from tools/tools.mk, which the top Makefile includes first.
pnr_run = $(if $(PNR),$(PNR),$(error PNR is not set, include tools/tools.mk ahead of flow/flow.mk)) \
	-log $(PNR_DIR)/logs/$(or $(2),$(1)).log flow/$(1).tcl

PNR_COMMON := flow/common.tcl
PNR_SDC := $(wildcard constraints/*.sdc) $(PNR_LONGLIFE_SDC)

.PHONY: pnr pnr-setup pnr-floorplan pnr-scan pnr-pdn pnr-place pnr-report pnr-image \
	check-floorplan test-check-floorplan clean-pnr

pnr: pnr-report pnr-image check-floorplan
pnr-setup: $(PNR_DIR)/setup.odb
pnr-floorplan: $(PNR_DIR)/floorplan.odb
pnr-scan: $(PNR_DIR)/scan.odb
pnr-pdn: $(PNR_DIR)/pdn.odb
pnr-place: $(PNR_DIR)/place.odb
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

$(PNR_DIR)/cts.odb: flow/cts.tcl $(PNR_COMMON) $(PNR_CLOCK_NDR) $(PNR_DIR)/stitch.odb
	$(call pnr_run,cts)

$(PNR_DIR)/route.odb: flow/route.tcl $(PNR_COMMON) $(PNR_DIR)/cts.odb
	$(call pnr_run,route)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def: $(PNR_DIR)/route.odb

# Placed timing at the slow corner, one mode a run
$(PNR_DIR)/reports/timing_%.rpt: flow/report.tcl $(PNR_COMMON) $(PNR_DIR)/place.odb $(PNR_SDC) | $(PNR_DIR)/reports
	PNR_MODE=$* $(call pnr_run,report,report_$*)

# Picture of the placed layout, drawn by OpenROAD from the DEF without a window
$(PNR_DIR)/reports/place.png: flow/image.tcl $(PNR_DIR)/place.def | $(PNR_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(PNR_DIR)/logs/image.log flow/image.tcl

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
PNR_CHECK_STAGE ?= place
check-constraints: check-constraints-func check-constraints-shift

check-constraints-%: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb $(PNR_SDC) | $(PNR_DIR)/logs
	PNR_MODE=$* PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(call pnr_run,check_setup,check_setup_$*)
	@log=$(PNR_DIR)/logs/check_setup_$*.log; \
	if grep -E 'STA-[0-9]+\].*(not found|does nothing)|unconstrained endpoints|no clock|combinational loop|Warning: There (is|are)' $$log; then \
		echo "check-constraints: $* on $(PNR_CHECK_STAGE) failed, see $$log"; exit 1; \
	else echo "check-constraints: $* on $(PNR_CHECK_STAGE) clean"; fi

.PHONY: check-constraints
