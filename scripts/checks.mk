# Own checks of the layout, the sign-off outputs and the netlists
# The reset run (sim-reset-x) lives in tools/sim.mk, which must be included as well.

CHECK_DEF ?= build/pnr/final.def
CHECK_GDS ?= build/pnr/ondes_plx.gds
CHECK_SETTINGS ?= build/pnr/settings.tcl
CHECK_SCAN ?= build/pnr/ondes_plx.scan
CHECK_SIGNOFF_DIR ?= build/signoff/ondes_plx
CHECK_SIGNOFF_130_DIR ?= build/signoff/ondes_plx_130
CHECK_OPENROAD ?= openroad
CHECK_KLAYOUT_PYTHON ?= python3
CHECK_TEST_DIR ?= build/test_own_checks
CHECK_NETLIST ?= $(PNR_DIR)/final.v
CHECK_SPARE_MANIFEST ?= $(PNR_DIR)/spare_cells.tsv
CHECK_REPORT_DIR ?= build/reports
SCAN_SHIFT_WORK ?= build/scan_shift

# One target a check
clock-trunks:
	@mkdir -p $(CHECK_REPORT_DIR)
	python3 scripts/clock_trunks.py --def $(CHECK_DEF) --ndr build/longlife/clock_ndr.tcl \
		--report $(CHECK_REPORT_DIR)/clock_trunks.rpt

# Clock slew does not move with the period, but the constraints read it, so it is named
# rather than taken from the flow's grade.
clock-slew:
	PLX_CLK_PERIOD=8.51 CLOCK_SLEW_DEF=$(CHECK_DEF) CLOCK_SLEW_SPEF_DIR=$(CHECK_SIGNOFF_DIR)/parasitics \
		CLOCK_SLEW_REPORT=$(CHECK_REPORT_DIR)/clock_slew.rpt $(CHECK_OPENROAD) -no_init -no_splash -exit scripts/clock_slew.tcl

# Grid current at each grade's workload power
# Sign-off's static drop runs at the workload's power at its own period, so the 130 MHz
# grade draws more current through the same straps.
grid-current:
	python3 scripts/grid_current.py --ir-dir $(CHECK_SIGNOFF_DIR)/ir --def $(CHECK_DEF) \
		--limits build/longlife/current_limits.csv --report $(CHECK_REPORT_DIR)/grid_current.rpt

grid-current-130:
	python3 scripts/grid_current.py --ir-dir $(CHECK_SIGNOFF_130_DIR)/ir --def $(CHECK_DEF) \
		--limits build/longlife/current_limits.csv --report $(CHECK_REPORT_DIR)/grid_current_130.rpt

scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --scan $(CHECK_SCAN) --work $(SCAN_SHIFT_WORK) \
		--report $(CHECK_REPORT_DIR)/scan_shift.rpt

tm2-spacing:
	$(CHECK_KLAYOUT_PYTHON) scripts/tm2_spacing.py --gds $(CHECK_GDS) --report $(CHECK_REPORT_DIR)/tm2_spacing.rpt

clock-gating: $(CHECK_NETLIST) $(CHECK_DEF)
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
		--reasons flow/ungated_groups.tsv --report $(CHECK_REPORT_DIR)/clock_gating.rpt

# Spare cell groups and revision pairs of the routed layout
SPARE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

# An ECO names the spares it used and its revision.
SPARE_REVISION ?= 0x05
SPARE_USED ?=

spare-cells: $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPARE_MANIFEST) flow/spare_kinds.tsv
	python3 scripts/spare_cells.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) \
		--manifest $(CHECK_SPARE_MANIFEST) --kinds flow/spare_kinds.tsv $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
		--liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --revision $(SPARE_REVISION) \
		$(if $(SPARE_USED),--used $(SPARE_USED)) --max-distance 200 --report $(CHECK_REPORT_DIR)/spare_cells.rpt

l-utilization:
	python3 scripts/l_utilization.py --def $(CHECK_DEF) --settings $(CHECK_SETTINGS) \
		--report $(CHECK_REPORT_DIR)/l_utilization.rpt

# Pins of the LEF view against release 2.1's
# Antenna figures that moved are listed, and a pin added, removed or changed in shape, layer or direction fails.
LEF_PINS_LEF ?= build/views/ondes_plx.lef
LEF_PINS_REFERENCE ?= runs/lef_pins_2_1.tsv

lef-pins-compare: scripts/lef_pins.py $(LEF_PINS_REFERENCE)
	python3 scripts/lef_pins.py compare $(LEF_PINS_REFERENCE) $(LEF_PINS_LEF) --report $(CHECK_REPORT_DIR)/lef_pins_compare.rpt \
		--rst $(CHECK_REPORT_DIR)/lef_pins_compare.rst

# Figures for the run records: worst sign-off paths, placed cells by kind, and the report excerpts
signoff-paths:
	python3 scripts/signoff_paths.py $(CHECK_SIGNOFF_DIR) --output $(CHECK_REPORT_DIR)/signoff_paths.rst

cell-split:
	python3 scripts/cell_split.py --def $(CHECK_DEF) --synth $(SYNTH_NETLIST) --report build/reports/cell_split.rpt

report-excerpts:
	@test -n "$(RUN)" || { echo "report-excerpts: name the layout's run, as in make report-excerpts RUN=R2"; exit 1; }
	python3 scripts/report_excerpt.py --clock-trunks build/reports/clock_trunks.rpt \
		--grid-current build/reports/grid_current.rpt --run $(RUN) --out-dir runs

# Nets and clock trunks through the SRAM channel mouths and round the SRAM corners
# Each word of CROSSING_LAYOUTS is LABEL=DEF, counted from the routed wiring, or LABEL=DEF,GUIDES, counted from
# the global router's guides.
CROSSING_LAYOUTS ?= final=$(PNR_DIR)/final.def

crossing-counts:
	@mkdir -p $(CHECK_REPORT_DIR)
	python3 scripts/crossing_counts.py $(foreach layout,$(CROSSING_LAYOUTS),--layout $(layout)) \
		$(foreach lef,$(filter-out %/sg13g2_stdcell.lef,$(PNR_LEFS)),--lef $(lef)) --rst $(CHECK_REPORT_DIR)/crossing_counts.rst

# Overflow of every global route, and violations of the detailed route after it
# An ECO's layout adds the route of its changed nets (ROUTE_OVERFLOW_ECO_REPORTS).
ROUTE_OVERFLOW_ECO_REPORTS ?=

route-overflow:
	@mkdir -p $(CHECK_REPORT_DIR)
	python3 scripts/route_overflow.py --reports $(PNR_DIR)/reports --rst $(CHECK_REPORT_DIR)/route_overflow.rst \
		$(if $(ROUTE_OVERFLOW_ECO_REPORTS),--eco-reports $(ROUTE_OVERFLOW_ECO_REPORTS))

# Reset-domain crossings of the synthesized netlist
# The scan and test inputs are held at their functional values, so the test-mode reset bypass drops out.
RESET_CROSSINGS_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

reset-crossings: $(SYNTH_NETLIST)
	python3 scripts/reset_crossings.py --netlist $(SYNTH_NETLIST) --liberty $(RESET_CROSSINGS_LIBERTY) --top $(TOP) \
		--hold test_mode=0 --hold scan_en=0 --partial ssr_rst_n --block rst_n \
		--report $(CHECK_REPORT_DIR)/reset_crossings.rpt

# Run every check, and report each verdict even after a failure
OWN_CHECKS = clock-trunks clock-slew grid-current scan-shift sim-reset-x tm2-spacing l-utilization clock-gating spare-cells \
	lef-pins-compare route-overflow reset-crossings

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS, $(words $(OWN_CHECKS)) checks"

# Each check must fail on a damaged copy of its input
OWN_CHECK_TESTS = \
	"python3 tests/test_clock_trunks.py --def $(CHECK_DEF) --work $(CHECK_TEST_DIR)/clock_trunks" \
	"env PLX_CLK_PERIOD=8.51 python3 tests/test_clock_slew.py --def $(CHECK_DEF) --openroad $(CHECK_OPENROAD) --work $(CHECK_TEST_DIR)/clock_slew" \
	"python3 tests/test_grid_current.py --ir-dir $(CHECK_SIGNOFF_DIR)/ir --def $(CHECK_DEF) --work $(CHECK_TEST_DIR)/grid_current" \
	"python3 tests/test_scan_shift.py --scan $(CHECK_SCAN) --work $(CHECK_TEST_DIR)/scan_shift" \
	"bash tests/test_reset_x.sh $(CHECK_TEST_DIR)/reset_x" \
	"$(CHECK_KLAYOUT_PYTHON) tests/test_tm2_spacing.py --gds $(CHECK_GDS) --work $(CHECK_TEST_DIR)/tm2_spacing" \
	"python3 tests/test_l_utilization.py --def $(CHECK_DEF) --settings $(CHECK_SETTINGS) --work $(CHECK_TEST_DIR)/l_utilization" \
	"python3 tests/test_signoff_paths.py --signoff-dir $(CHECK_SIGNOFF_DIR) --work $(CHECK_TEST_DIR)/signoff_paths" \
	"python3 tests/test_cell_split.py --def $(CHECK_DEF) --work $(CHECK_TEST_DIR)/cell_split" \
	"python3 tests/test_clock_gating.py --netlist $(PNR_DIR)/final.v --work $(CHECK_TEST_DIR)/clock_gating" \
	"python3 tests/test_eco_layers.py --work $(CHECK_TEST_DIR)/eco_layers" \
	"python3 tests/test_crossing_counts.py --work $(CHECK_TEST_DIR)/crossing_counts" \
	"python3 tests/test_route_overflow.py --work $(CHECK_TEST_DIR)/route_overflow" \
	"python3 tests/test_congestion_map.py --work $(CHECK_TEST_DIR)/congestion_map" \
	"python3 tests/test_spare_cells.py --def $(PNR_DIR)/final.def --netlist $(PNR_DIR)/final.v --manifest $(PNR_DIR)/spare_cells.tsv --revision $(SPARE_REVISION) --work $(CHECK_TEST_DIR)/spare_cells" \
	"python3 tests/test_lef_pins.py --lef $(LEF_PINS_LEF) --work $(CHECK_TEST_DIR)/lef_pins" \
	"python3 tests/test_views_compare.py --views $(VIEWS_DIR) --work $(CHECK_TEST_DIR)/views_compare" \
	"python3 tests/test_reset_crossings.py --liberty $(RESET_CROSSINGS_LIBERTY) --work $(CHECK_TEST_DIR)/reset_crossings" \
	"python3 tests/test_def_net_order.py --work $(CHECK_TEST_DIR)/def_net_order"

test-own-checks:
	@failed=0; total=0; \
	for test in $(OWN_CHECK_TESTS); do \
		echo "test-own-checks: $$test"; \
		total=$$((total + 1)); \
		$$test || failed=$$((failed + 1)); \
	done; \
	echo "test-own-checks: $$failed of $$total tests failed"; \
	test $$failed -eq 0

.PHONY: clock-trunks clock-slew grid-current grid-current-130 scan-shift tm2-spacing l-utilization clock-gating spare-cells \
	lef-pins-compare own-checks test-own-checks signoff-paths cell-split report-excerpts crossing-counts route-overflow \
	reset-crossings

# Worst setup and hold path from a register through each pin, one mode and corner a session:
# $(call pin_paths,DEF,PARASITICS,PINS,RUNS,REPORT,NAME), each run a "mode corner period" triple
# The report fails on a negative slack.
pin_paths = mkdir -p $(dir $(5)); rm -f $(5); \
	for run in $(4); do \
		set -- $$run; \
		PLX_CLK_PERIOD=$$3 ECO_PATHS_RUN="$$1 $$2" ECO_PATHS_DEF=$(1) ECO_PATHS_SPEF_DIR=$(2) \
		ECO_PATHS_PINS='$(3)' $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl \
			> $(5:.rpt=.log) 2>&1 || { tail -5 $(5:.rpt=.log); exit 1; }; \
		grep '^PATH' $(5:.rpt=.log) | sed "s/^PATH /PATH $$3 /" | tee -a $(5); \
	done; \
	test -s $(5); \
	awk '$$7 < 0 { bad = 1; print "$(6): negative slack through " $$6 " in " $$3 " at the " $$4 " corner and " $$2 " ns" } \
		END { exit bad }' $(5)

# Worst setup and hold paths through the changes of release 2.4
# Ready's idle term reads the pending clear, and each SSR synchronizer's last stage drives its side's
# clear pins, so the paths from the clear request into ready's register and from both last stages
# (recovery and removal) are timed on sign-off's parasitics at both clocks. Each pin must have a path.
NEW_LOGIC_PINS = video_in.clear_taken$$_DFFE_PP0P_/Q video_in.s_video_tready$$_DFF_PP0_/D \
	sync_ssr_read_reset.stages[1]$$_DFF_PN0_/Q sync_ssr_write_reset.stages[1]$$_DFF_PN0_/Q
NEW_LOGIC_RUNS = "func slow 8.51" "func fast 8.51" "func slow 7.69" "func fast 7.69"

new-logic-paths:
	@$(call pin_paths,$(CHECK_DEF),$(CHECK_SIGNOFF_DIR)/parasitics,$(NEW_LOGIC_PINS),$(NEW_LOGIC_RUNS),$(CHECK_REPORT_DIR)/new_logic_paths.rpt,new-logic-paths) \
		&& awk '$$7 == "none" { bad = 1; print "new-logic-paths: no path through " $$6 " in " $$3 " at the " $$4 " corner and " $$2 " ns" } \
		END { exit bad }' $(CHECK_REPORT_DIR)/new_logic_paths.rpt

.PHONY: new-logic-paths
