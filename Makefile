# Ondes-PLX

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk

default: all

# Build the layout at the 130 MHz grade
# Synthesis and every layout stage time clk at 7.69 ns; each sign-off configuration and each set of
# views names its own period, 8.51 ns for the specification's grade.
export PLX_CLK_PERIOD ?= 7.69

include tools/tools.mk
include scripts/longlife.mk
include tb/bench.mk
include tb/unit/unit.mk
include tools/sim.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/eco.mk

# Whole build from the RTL to the routed layout, the GDS, the views, and the clock trunk, clock gating and spare cell reports
all: longlife synth pnr pnr-route pnr-gds views clock-trunks clock-gating spare-cells

# Design description of the 130 MHz grade
# Sign-off runs the bench at the first clock's period of its design description, and
# the power check takes the busiest clock at the SDC's period, so the grade has its own.
GRADE_130_PERIOD = 7.69
GRADE_130_DESIGN = build/grade_130/design.json
grade-design: $(GRADE_130_DESIGN)

$(GRADE_130_DESIGN): design.json scripts/grade_design.py
	python3 scripts/grade_design.py --design design.json --period $(GRADE_130_PERIOD) --out $@

# Sign-off of release 2.3 at both grades, 117.5 MHz and 130 MHz, with the project's own checks, the grid
# current at the 130 MHz workload, the views compared at both grades, which give the clk_reg window, and
# the trial revision change on the routed layout. Every step runs even when one before it fails, and any
# failure fails the target.
# Each step is a recipe line of its own and writes its name to SIGNOFF_FAILED when it fails. A line that
# calls make is run even by make -n, so sharing one shell line with the sign-off runs would start them.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = build/signoff_failed.txt

signoff: all release-1.1-floorplan $(GRADE_130_DESIGN)
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/ondes_plx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo ondes_plx >> $(SIGNOFF_FAILED)
	signoff run signoff/ondes_plx_130.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo ondes_plx_130 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grid-current-130 || echo grid-current-130 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory views-compare || echo views-compare >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory revision-trial || echo revision-trial >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: every run and check passed"

# Floorplan of release 1.1, rebuilt from its commit in a worktree
# The chip holds the block's abstract, so sign-off's frozen check holds ports, pins and outline to it.
RELEASE_1_1_COMMIT = 84f4c0a
RELEASE_1_1_DIR = build/release_1_1
release-1.1-floorplan: $(RELEASE_1_1_DIR)/build/pnr/floorplan.def

$(RELEASE_1_1_DIR)/build/pnr/floorplan.def:
	rm -rf $(RELEASE_1_1_DIR)
	git worktree prune
	git worktree add --detach $(RELEASE_1_1_DIR) $(RELEASE_1_1_COMMIT)
	$(MAKE) -C $(RELEASE_1_1_DIR) pnr-floorplan

# Functional tests and the self-tests of the project's own checks
test: cases-check bench extra-bench latency-bench unit test-longlife
	@echo "test: cases, bench, extra bench, latency bench, unit benches and the long-life refusal passed"

.PHONY: default all test signoff release-1.1-floorplan grade-design
