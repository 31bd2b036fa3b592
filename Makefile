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

# Whole build from the RTL to the routed layout, the GDS and the views
all: longlife synth pnr pnr-route pnr-gds views

# Sign-off: the sign-off command on the routed layout, then the project's own
# checks; both run even when the first fails, and either failure fails the target
SIGNOFF_JOBS ?= 12
signoff: all
	@status=0; \
	signoff run signoff/ondes_plx.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Functional tests and the self-tests of the project's own checks
test: cases-check bench unit test-longlife
	@echo "test: cases, bench, unit benches and the long-life refusal passed"

.PHONY: default all test signoff

# The constraint gate must fail on the placed design before stitching,
# whose 8,173 scan inputs are still open and so unconstrained
test-check-constraints: $(PNR_DIR)/place.odb
	@mkdir -p build/reports
	@if $(MAKE) --no-print-directory check-constraints-func PNR_CHECK_STAGE=place > build/reports/check_constraints_place.log 2>&1; then \
		echo "test-check-constraints: the gate passed an unstitched design"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E 'unconstrained endpoints' build/reports/check_constraints_place.log | head -1; \
		echo "test-check-constraints: the gate failed the unstitched design, as it must"; echo "1 passed, 0 failed"; fi

.PHONY: test-check-constraints
