# Ondes-PLX

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk

default: all

include tools/tools.mk
include scripts/longlife.mk
include tb/bench.mk
include tb/unit/unit.mk
include tools/sim.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# Whole build from the RTL to the routed layout, the GDS, the views, and the clock trunk and clock gating reports
all: longlife synth pnr pnr-route pnr-gds views clock-trunks clock-gating

# Sign-off: the sign-off command on the routed layout, then the project's own
# checks; both run even when the first fails, and either failure fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff: all
	@status=0; \
	signoff run signoff/ondes_plx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Functional tests and the self-tests of the project's own checks
test: cases-check bench unit test-longlife
	@echo "test: cases, bench, unit benches and the long-life refusal passed"

.PHONY: default all test signoff
