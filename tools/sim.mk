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

# Four-state run from an unknown start through reset, on the RTL or, with RESET_X_NETLIST, on a netlist
RESET_X_DIR ?= build/sim_reset_x
RESET_X_RTL ?= $(BENCH_RTL)
RESET_X_NETLIST ?=
RESET_X_CELLS = -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v
RESET_X_OPTS = --top reset_x_tb -DFUNCTIONAL -nospecify --threads 1 --seed 1 --cache $(RESET_X_DIR)/cache

sim-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' tb/reset_x_tb.sv $(or $(RESET_X_NETLIST),$(RESET_X_RTL)) $(BENCH_MODELS) $(RESET_X_CELLS) \
		> $(RESET_X_DIR)/files.f
	@echo "sim-reset-x: $(or $(RESET_X_NETLIST),RTL), log in $(RESET_X_DIR)/reset_x.log"
	@$(SIM) sim -f $(RESET_X_DIR)/files.f $(RESET_X_OPTS) > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
		grep -E '^RESET-X' $(RESET_X_DIR)/reset_x.log | head -30; \
		if [ $$status -eq 0 ] && grep -qx 'RESET-X PASS' $(RESET_X_DIR)/reset_x.log; then \
			echo "sim-reset-x: PASS"; else echo "sim-reset-x: FAIL (exit $$status)"; tail -5 $(RESET_X_DIR)/reset_x.log; exit 1; fi

.PHONY: sim-reset-x

# Soft clear bench beside the locked one
# The bench file and the runs are read from the [[extra_bench]] table of the configuration under test,
# so that both run the same bench and list.
EXTRA_BENCH_DIR ?= build/extra_bench
EXTRA_BENCH_TOP = ondes_plx_extra_tb
EXTRA_BENCH_CONFIG ?= signoff/ondes_plx.toml
EXTRA_BENCH_RTL ?= $(BENCH_RTL)
EXTRA_BENCH_OPTS = --top $(EXTRA_BENCH_TOP) -DFUNCTIONAL --threads 1 --seed 1 --cache $(EXTRA_BENCH_DIR)/cache
EXTRA_BENCH_READ = python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	print("\n".join(item for bench in config["extra_bench"] if bench["top"] == sys.argv[2] \
	for item in bench[sys.argv[3]]))' $(EXTRA_BENCH_CONFIG) $(EXTRA_BENCH_TOP)
EXTRA_BENCH_RUNS = $(EXTRA_BENCH_READ) plusargs

extra_bench_files = mkdir -p $(EXTRA_BENCH_DIR) && \
	$(EXTRA_BENCH_READ) files > $(EXTRA_BENCH_DIR)/bench_files.txt && test -s $(EXTRA_BENCH_DIR)/bench_files.txt \
	|| { echo "extra-bench: no files of $(EXTRA_BENCH_TOP) in $(EXTRA_BENCH_CONFIG)"; exit 1; }; \
	{ cat $(EXTRA_BENCH_DIR)/bench_files.txt; printf '%s\n' $(EXTRA_BENCH_RTL) $(BENCH_MODELS) $(BENCH_LIBRARIES); } \
	> $(EXTRA_BENCH_DIR)/files.f

extra-bench:
	@$(extra_bench_files)
	@$(EXTRA_BENCH_RUNS) > $(EXTRA_BENCH_DIR)/runs.txt && test -s $(EXTRA_BENCH_DIR)/runs.txt \
		|| { echo "extra-bench: no runs of $(EXTRA_BENCH_TOP) in $(EXTRA_BENCH_CONFIG)"; exit 1; }
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(EXTRA_BENCH_DIR)/$$name.log; start=$$(date +%s.%N); \
		$(SIM) sim -f $(EXTRA_BENCH_DIR)/files.f $(EXTRA_BENCH_OPTS) $$args +period_ns=$(BENCH_PERIOD_NS) \
			< /dev/null > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'extra-bench: %-22s %s  %6.2f s  %s\n' $$name $$verdict $$seconds $$log; \
	done < $(EXTRA_BENCH_DIR)/runs.txt; \
	printf 'extra-bench: %d failed\n' $$failed; \
	test $$failed -eq 0

.PHONY: extra-bench

# Latency bench, every run at four and at two lanes
# LATENCY_BENCH_PLUSARGS reaches every run, for example +tighten=1 to lower each bound by a cycle.
LATENCY_BENCH_DIR ?= build/latency_bench
LATENCY_BENCH_TOP = ondes_plx_latency_tb
LATENCY_BENCH_RUNS ?= drain extra rate flush clear clear_held counters ssr reset
LATENCY_BENCH_LANES ?= 4 2
LATENCY_BENCH_PLUSARGS ?=
LATENCY_BENCH_TIMEOUT ?= 120
LATENCY_BENCH_OPTS = --top $(LATENCY_BENCH_TOP) -DFUNCTIONAL --threads 1 --seed 1

latency-bench:
	@mkdir -p $(LATENCY_BENCH_DIR)
	@printf '%s\n' tests/latency/$(LATENCY_BENCH_TOP).sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_LIBRARIES) \
		> $(LATENCY_BENCH_DIR)/files.f
	@test -n "$(strip $(BENCH_RTL))" && test -n "$(strip $(LATENCY_BENCH_RUNS))" \
		&& test -n "$(strip $(LATENCY_BENCH_LANES))" \
		|| { echo "latency-bench: no sources, runs or lane counts"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	for lanes in $(LATENCY_BENCH_LANES); do \
		for run in $(LATENCY_BENCH_RUNS); do \
			name=lanes$$lanes-$$run; log=$(LATENCY_BENCH_DIR)/$$name.log; start=$$(date +%s.%N); \
			timeout $(LATENCY_BENCH_TIMEOUT) $(SIM) sim -f $(LATENCY_BENCH_DIR)/files.f $(LATENCY_BENCH_OPTS) \
				-G LANES=$$lanes --cache $(LATENCY_BENCH_DIR)/cache_lanes$$lanes \
				+test=$$run +period_ns=$(BENCH_PERIOD_NS) $(LATENCY_BENCH_PLUSARGS) \
				< /dev/null > $$log 2>&1; status=$$?; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
				&& ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
			else verdict=FAIL; failed=$$((failed + 1)); fi; \
			printf 'latency-bench: %-20s %s  %6.2f s  %s\n' $$name $$verdict $$seconds $$log; \
			grep -h '^LATENCY' $$log | sed 's/^/  /' || true; \
		done; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	printf 'latency-bench: %d failed, %.1f s in all\n' $$failed $$seconds; \
	test $$failed -eq 0

.PHONY: latency-bench
