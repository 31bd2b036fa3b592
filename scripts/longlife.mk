# Long-life set-up

LONGLIFE_DIR ?= build/longlife
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

longlife: $(LONGLIFE_DIR)/longlife.sdc

$(LONGLIFE_DIR)/longlife.sdc: scripts/longlife.py $(TECH_LEF)
	python3 scripts/longlife.py --lef $(TECH_LEF) --out $(LONGLIFE_DIR)

test-longlife:
	bash tests/longlife_refuses_loose_kit.sh

.PHONY: longlife test-longlife
