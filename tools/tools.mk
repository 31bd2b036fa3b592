# Tools

# Name the tools
SYNTH_THREADS = 8
PNR_THREADS = 8
EQUIV_THREADS = 4
SYNTH = gatesyn
PNR_EXE = laypnr
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_TOOL_SETTINGS = tools/pnr_settings.tcl
PNR_ROUTE_HOOK = tools/pnr_route_hook.tcl
export PNR_TOOL_SETTINGS PNR_ROUTE_HOOK
SIM = poppy
EQUIV = eqcheck

# Slow-corner views, macros last
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Design and sources
TOP = ondes_plx
LANES ?= 4
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/$(TOP)_func.sdc
LONGLIFE_DIR ?= build/longlife

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_CLOCK_GATING ?= 0

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): design.json $(RTL_FILES) tools/synth.tcl tools/synth_setup.tcl $(wildcard constraints/*.sdc) $(LONGLIFE_DIR)/longlife.sdc
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	@echo "synthesis: $(TOP), LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	$(SYNTH) tools/synth.tcl out $(SYNTH_DIR) files $(SYNTH_DIR)/files.f sdc $(FUNC_SDC) lanes $(LANES) \
		threads $(SYNTH_THREADS) clock_gating $(SYNTH_CLOCK_GATING) longlife $(LONGLIFE_DIR) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)' $(SYNTH_DIR)/synth.log | sort | uniq -c | sort -rn | head -20 || true
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/estimate.rpt
	@python3 scripts/cell_count.py $(SYNTH_NETLIST) --top $(TOP) | tee $(SYNTH_DIR)/cell_count.rpt
	@grep -E '^(cells|worst slack|total negative)' $(SYNTH_DIR)/results.rpt

# Synthesized cells by unit
# A second synthesis keeps every module, so that the cells of the flat netlist can be put to their units.
UNIT_SIZES_DIR ?= build/unit_sizes

unit-sizes: $(SYNTH_NETLIST) tools/unit_sizes.tcl tools/synth_setup.tcl
	@mkdir -p $(UNIT_SIZES_DIR)
	@printf '%s\n' $(RTL_FILES) > $(UNIT_SIZES_DIR)/files.f
	$(SYNTH) tools/unit_sizes.tcl out $(UNIT_SIZES_DIR) files $(UNIT_SIZES_DIR)/files.f sdc $(FUNC_SDC) lanes $(LANES) \
		threads $(SYNTH_THREADS) longlife $(LONGLIFE_DIR) > $(UNIT_SIZES_DIR)/synth.log 2>&1 || { tail -30 $(UNIT_SIZES_DIR)/synth.log; exit 1; }
	@! grep 'SDC-002' $(UNIT_SIZES_DIR)/synth.log || { echo "unit sizes: a constraint was dropped"; exit 1; }
	python3 scripts/cell_split.py --netlist $(UNIT_SIZES_DIR)/$(TOP).v --flat $(SYNTH_NETLIST) --top $(TOP) --report $(UNIT_SIZES_DIR)/units.rpt

.PHONY: unit-sizes

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. The RTL's x values and unique cases (see in/ref.findings) may take any
# value, and the run starts from both resets, or the search finds no relation between the registers.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))
EQ_DIR = $(realpath build/eq)/$(EQ_NAME)
EQ_BUDGET_S ?= 3600
EQ_CLOCKS = 'clk', 'clk_reg', 'ssr_clk'
comma = ,
EQ_LIBS = $(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# The job file of both proofs; each target sets the candidate's input, the mode and any further keys
eq_job = { echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - $(EQ_JOB_CANDIDATE)"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: $(EQ_JOB_MODE)"; \
	  echo "golden_x: dont_care"; \
	  echo "reset: {rst_n: 0, ssr_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  $(EQ_JOB_EXTRA) \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; }

# Run a job in its folder and print the verdict; only exit 0 passes
eq_run = cd $(1) && $(EQUIV) --config job.yaml > eq.out 2>&1; status=$$?; \
	grep -E 'Verdict' $(1)/eq.out | sed 's/^.*\] //'; \
	echo "$(2): exit $$status"; exit $$status

eq: EQ_JOB_CANDIDATE = ['in/net.v', 'in/ref.v.boxes']
eq: EQ_JOB_MODE = replace
eq: $(EQ_NETLIST) | build/eq
	@test -n "$(realpath build/eq)" || { echo "equivalence: no build/eq folder"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL (LANES=$(LANES)), in $(EQ_DIR)"
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) --unit-per-file \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(eq_job) > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR),equivalence)

build/eq:
	mkdir -p $@

.PHONY: synth eq

# Equivalence with the frozen RTL
# The clock gates of release 1.1 are written into the RTL, so the synthesized netlist is also proved equal
# to the reference RTL at FROZEN_COMMIT, cycle by cycle from both resets, with each library clock gate
# standing for the enable of its flip-flops. The reference is release 2.4's RTL (a6fd55f); release 2.3
# used its own RTL (4b88484), releases 1.3 to 2.1 the RTL of 9fe198f, and releases 1.1 and 1.2 the RTL
# frozen at e93e0cc. Scan enable is held
# at 0, outside shift, and the synthesis stages guide the search.
FROZEN_COMMIT ?= a6fd55f
FROZEN_DIR = $(realpath build/eq)/frozen

eq-frozen: EQ_JOB_CANDIDATE = 'in/net.v'
eq-frozen: EQ_JOB_MODE = reset
eq-frozen: EQ_JOB_EXTRA = echo "clock_gates: as_enables";
eq-frozen: $(SYNTH_NETLIST) | build/eq
	@test -n "$(realpath build/eq)" || { echo "frozen equivalence: no build/eq folder"; exit 1; }
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)/in $(FROZEN_DIR)/rtl
	git archive $(FROZEN_COMMIT) rtl design.json | tar -x -C $(FROZEN_DIR)/rtl
	@echo "frozen equivalence: $(SYNTH_NETLIST) against the RTL of $(FROZEN_COMMIT) (LANES=$(LANES)), in $(FROZEN_DIR)"
	cd $(FROZEN_DIR)/rtl && $(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) --unit-per-file \
		--remove-port scan_out -o $(FROZEN_DIR)/in/ref.v \
		$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		> $(FROZEN_DIR)/ref.log 2>&1 || { tail -20 $(FROZEN_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(SYNTH_NETLIST) $(FROZEN_DIR)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(FROZEN_DIR)/in/stages
	@$(eq_job) > $(FROZEN_DIR)/job.yaml
	$(call eq_run,$(FROZEN_DIR),frozen equivalence)

.PHONY: eq-frozen
