# Testbench runs in Verilator

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload backpressure ssr resets clear clear_gap config protocol review_runs review_cells stretches random
BENCH_PERIOD_NS ?= 8.51
BENCH_JOBS ?= 4
BENCH_TOP = ondes_plx_tb
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_EXTRA_MODELS)
BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_LIBRARIES = -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES = tb/$(BENCH_TOP).sv $(BENCH_RTL)
BENCH_BIN = $(BENCH_DIR)/$(BENCH_TOP)
BENCH_CASES = $(foreach run,$(BENCH_RUNS),tests/cases/$(run).txt)
BENCH_VERILATOR_FLAGS = --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-SPECIFYIGN -DFUNCTIONAL --top-module $(BENCH_TOP)

# Generate the case files from the reference model
cases:
	@echo "cases: model/gen_cases.py into tests/cases"
	python3 model/gen_cases.py --out tests/cases

# Check that the committed cases match the model
cases-check:
	@rm -rf $(BENCH_DIR)/cases
	@python3 model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	@diff -r -q tests/cases $(BENCH_DIR)/cases && echo "cases: up to date with the model"

# Build the testbench with the RTL
bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) in $(BENCH_DIR)/obj, log in $(BENCH_DIR)/build.log"
	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o $(abspath $(BENCH_BIN)) \
		$(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_LIBRARIES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -E '%Error' $(BENCH_DIR)/build.log | head -30; exit 1; }

# Run every case, each one a plusargs entry
bench: $(BENCH_BIN) $(BENCH_CASES)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'bench: %-14s %s  %6.2f s  %s\n' $$run $$verdict $$seconds $$log; \
		grep -h '^FIGURE' $$log || true; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	printf 'bench: %d failed, %.1f s in all\n' $$failed $$seconds; \
	test $$failed -eq 0

# Run one case, for example make bench-run RUN=ssr
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: cases cases-check bench-build bench bench-run
