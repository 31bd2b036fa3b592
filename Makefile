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
include scripts/checks.mk

# Whole build from the RTL to the placed layout
all: longlife synth pnr

# Functional tests and the self-tests of the project's own checks
test: cases-check bench unit test-longlife
	@echo "test: cases, bench, unit benches and the long-life refusal passed"

.PHONY: default all test
