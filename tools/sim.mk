# Testbench runs in the simulator (poppy)
# Uses the run list, sources and models of tb/bench.mk, which must be included first.

SIM ?= poppy
SIM_BENCH_DIR ?= build/sim_bench
SIM_BENCH_SEED ?= 1
SIM_BENCH_OPTS = --top $(BENCH_TOP) -DFUNCTIONAL --threads 1 --seed $(SIM_BENCH_SEED) \
	--cache $(SIM_BENCH_DIR)/cache

# Run every case, four-state, with the same plusargs as the Verilator runs
sim-bench: $(BENCH_CASES)
	@mkdir -p $(SIM_BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) $(BENCH_MODELS) > $(SIM_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
		$(SIM) sim -f $(SIM_BENCH_DIR)/files.f $(SIM_BENCH_OPTS) \
			+test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'sim-bench: %-14s %s  %6.2f s  %s\n' $$run $$verdict $$seconds $$log; \
	done; \
	printf 'sim-bench: %d failed\n' $$failed; \
	test $$failed -eq 0

.PHONY: sim-bench
