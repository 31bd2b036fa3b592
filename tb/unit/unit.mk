# Unit testbenches

UNIT_DIR ?= build/unit
UNIT_BENCHES = detect back lanes_4 lanes_2

unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
		log=$(UNIT_DIR)/$$bench.log; \
		case $$bench in \
			lanes_*) LANES=$${bench#lanes_} sh tb/unit/run_lanes.sh $(abspath $(UNIT_DIR))/$$bench > $$log 2>&1 ;; \
			*) sh tb/unit/run_$$bench.sh $(abspath $(UNIT_DIR))/$$bench > $$log 2>&1 ;; \
		esac; status=$$?; \
		if [ $$status -eq 0 ] && ! grep -qiE 'fail|%Error' $$log; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'unit: %-10s %s  %s\n' $$bench $$verdict $$log; \
		grep -v '^- ' $$log | tail -n 1 | sed 's/^/unit:   /'; \
	done; \
	test $$failed -eq 0

.PHONY: unit
