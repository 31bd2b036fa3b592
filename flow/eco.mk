# Metal-only ECOs on a routed release
# The release's RTL, tests and flow stay as they are. An ECO's RTL and test changes are patches in
# eco/NAME/, applied here to a copy of the sources, and its netlist change is a script on the routed
# database that uses the spare cells and adds, moves or resizes no cell. ECOs on earlier releases stay
# at the commits of the releases that they serve.

ECO ?=
ECO_DIR = build/eco/$(ECO)
ECO_COPY = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_GRADE_130_DESIGN = $(ECO_DIR)/grade_130/design.json
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_PNR = $(ECO_DIR)/pnr
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_REPORTS = $(ECO_DIR)/reports
ECO_SIGNOFF_DIR = build/signoff/ondes_plx_eco_$(ECO)
ECO_CONFIG = signoff/ondes_plx_eco_$(ECO).toml
ECO_REVISION = $(shell sed -n 's/^eco_revision //p' eco/$(ECO)/change.tcl)
ECO_SOURCES = design.json rtl tb model tests/cases tests/extra
ECO_RTL = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

export ECO_DIR

.PHONY: eco eco-copy eco-synth eco-layout eco-gds eco-views eco-layers eco-spare-cells eco-own-checks eco-check-chains eco-unit \
	eco-signoff-sources eco-views-compare eco-views-readback eco-picture eco-tests-release eco-paths eco-paths-views eco-layout-picture eco-tests-release-runs

# Layout, views and reports of the ECO
# The layers report is one of the ECO's own checks, so a miss there leaves the sign-off runs to go on.
eco: eco-copy eco-synth eco-layout eco-gds eco-views eco-paths-views eco-spare-cells eco-picture

# Copy the sources into a folder and apply patches there: $(call eco_sources,FOLDER,PATCHES)
define eco_sources
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r design.json rtl tb model $(1)/
	cp -r tests/cases tests/extra $(1)/tests/
	@for patch in $(2); do \
		echo "eco: applying $$patch to $(1)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
endef

# Copy the sources and apply the patches
eco-copy: $(ECO_DESIGN) $(ECO_GRADE_130_DESIGN)

ifeq ($(strip $(ECO)),)
$(ECO_DESIGN) $(ECO_PNR)/final.def: eco-none
eco-none:
	@echo "eco: no ECO is named; give ECO=NAME for a folder eco/NAME/ made on this release"; exit 1
.PHONY: eco-none
endif

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_SOURCES) 2> /dev/null)
	$(call eco_sources,$(ECO_COPY),$(ECO_PATCHES))
	python3 scripts/eco_design.py --copy $(ECO_COPY) --out $@

# Design description of the copy at the 130 MHz grade
# It is made from the copy's own description, so that its bench and cases run the patched sources.
$(ECO_GRADE_130_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --period $(GRADE_130_PERIOD) --out $@

# Synthesize the patched RTL, as the reference of the ECO's sign-off
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# Run the ECO on the release's routed database
eco_run = $(if $(PNR),$(PNR),$(error PNR is not set, include tools/tools.mk ahead of flow/eco.mk)) \
	-log $(ECO_PNR)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }

eco-layout: $(ECO_PNR)/final.def

$(ECO_PNR)/final.def: flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl scripts/eco_splice.py eco/$(ECO)/change.tcl \
		eco/$(ECO)/spares.tsv $(PNR_DIR)/final.odb
	rm -rf $(ECO_PNR)
	mkdir -p $(ECO_PNR)/logs
	ECO_DIR=$(ECO_PNR) ECO_CHANGE=eco/$(ECO)/change.tcl ECO_SPARES=eco/$(ECO)/spares.tsv $(call eco_run,eco)
	@grep '^eco:' $(ECO_PNR)/logs/eco.log
	ECO_DIR=$(ECO_PNR) $(call eco_run,eco_route)
	@grep '^eco_route:' $(ECO_PNR)/logs/eco_route.log
	python3 scripts/eco_splice.py --netlist-def $(ECO_PNR)/netlist.def --routed-def $(ECO_PNR)/routed.def \
		--routed-nets $(ECO_PNR)/routed_nets.txt --revision-moves $(ECO_PNR)/revision_moves.tsv \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(ECO_PNR)/final.def.tmp
	mv $(ECO_PNR)/final.def.tmp $(ECO_PNR)/final.def
	ECO_DIR=$(ECO_PNR) $(call eco_run,eco_final)
	cp $(PNR_DIR)/spare_cells.tsv $(PNR_DIR)/ondes_plx.scan $(ECO_PNR)/

$(ECO_PNR)/final.odb $(ECO_PNR)/final.v $(ECO_PNR)/spare_cells.tsv $(ECO_PNR)/ondes_plx.scan: $(ECO_PNR)/final.def

# Stream the ECO's layout
eco-gds: $(ECO_PNR)/ondes_plx.gds

$(ECO_PNR)/ondes_plx.gds: flow/gds.py $(ECO_PNR)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_PNR)/final.def -rd gds=$@ -rd technology=$(KLAYOUT_TECH) \
		-rd lefs="$(PNR_LEFS)" -rd cell_gds="$(PNR_CELL_GDS)" > $(ECO_PNR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_PNR)/logs/gds.log

# Hand-off views of the ECO's layout
ECO_VIEWS_VARS = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_ODB=$(ECO_PNR)/final.odb VIEWS_DEF=$(ECO_PNR)/final.def \
	VIEWS_SCAN=$(ECO_PNR)/ondes_plx.scan VIEWS_GDS=$(ECO_PNR)/ondes_plx.gds VIEWS_WORK=$(ECO_VIEWS_DIR)/work

eco-views: $(ECO_PNR)/final.odb $(ECO_PNR)/ondes_plx.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

eco-views-compare eco-views-readback: eco-views-%: eco-views
	$(MAKE) --no-print-directory views-$* $(ECO_VIEWS_VARS)

# Layers changed by the ECO, net by net against the release
eco-layers: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_layers.py --base $(PNR_DIR)/final.def --eco $(ECO_PNR)/final.def \
		--revision-moves $(ECO_PNR)/revision_moves.tsv --report $(ECO_REPORTS)/eco_layers.rpt

# Spare cells and revision of the ECO's layout
ECO_CHECK_VARS = CHECK_DEF=$(ECO_PNR)/final.def CHECK_NETLIST=$(ECO_PNR)/final.v CHECK_GDS=$(ECO_PNR)/ondes_plx.gds \
	CHECK_SCAN=$(ECO_PNR)/ondes_plx.scan CHECK_SPARE_MANIFEST=$(ECO_PNR)/spare_cells.tsv \
	CHECK_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECK_REPORT_DIR=$(ECO_REPORTS) SCAN_SHIFT_WORK=$(ECO_DIR)/scan_shift \
	RESET_X_DIR=$(ECO_DIR)/sim_reset_x RESET_X_RTL="$(ECO_RTL)" SPARE_REVISION=$(ECO_REVISION) \
	SPARE_USED=eco/$(ECO)/spares.tsv LEF_PINS_LEF=$(ECO_VIEWS_DIR)/ondes_plx.lef \
	LEF_PINS_REFERENCE=$(ECO_LEF_PINS_REFERENCE) ROUTE_OVERFLOW_ECO_REPORTS=$(ECO_PNR)/reports

# The ECO's abstract is compared pin by pin with its base release's
ECO_LEF_PINS_REFERENCE = runs/lef_pins_2_1.tsv

eco-spare-cells: $(ECO_PNR)/final.v $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory spare-cells $(ECO_CHECK_VARS)

# The project's own checks on the ECO's layout and sign-off outputs
# The scan chains are traced too, since the ECO rewired nets beside them, and the layers
# report and the views read back in an empty top follow.
eco-own-checks: $(ECO_PNR)/final.v $(ECO_PNR)/ondes_plx.gds
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco-check-chains || status=1; \
	$(MAKE) --no-print-directory eco-layers || status=1; \
	$(MAKE) --no-print-directory eco-views-readback || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-own-checks: FAIL"; else echo "eco-own-checks: PASS"; fi; \
	exit $$status

eco-check-chains: $(ECO_PNR)/final.def $(ECO_PNR)/ondes_plx.scan
	PNR_DIR=$(ECO_PNR) $(OPENROAD) -no_init -exit -log $(ECO_PNR)/logs/check_chains.log flow/check_chains.tcl > /dev/null \
		|| { grep -E '^(FAIL|chains)' $(ECO_PNR)/logs/check_chains.log; exit 1; }
	@grep -E '^chains: [0-9]+ links' $(ECO_PNR)/logs/check_chains.log

# Unit benches and block bench on the patched sources
eco-unit: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_COPY) -f $(CURDIR)/tb/unit/unit.mk unit UNIT_DIR=$(CURDIR)/$(ECO_DIR)/unit

# Sign-off of the ECO's sources alone at both grades, as CI runs it
ECO_CONFIG_130 = signoff/ondes_plx_eco_$(ECO)_130.toml

eco-signoff-sources: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci_eco_$(ECO)

eco-signoff-sources-130: $(ECO_GRADE_130_DESIGN)
	signoff run $(ECO_CONFIG_130) --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci_eco_$(ECO)_130

# Soft clear bench of the copy, with the runs of the ECO's configuration
eco-extra-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory extra-bench EXTRA_BENCH_CONFIG=$(ECO_CONFIG) EXTRA_BENCH_RTL="$(ECO_RTL)" \
		EXTRA_BENCH_DIR=$(ECO_DIR)/extra_bench

# Grid current of the ECO's layout at the 130 MHz workload, from its sign-off run at that grade
ECO_SIGNOFF_130_DIR = build/signoff/ondes_plx_eco_$(ECO)_130

eco-grid-current-130:
	@mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory grid-current-130 CHECK_DEF=$(ECO_PNR)/final.def \
		CHECK_SIGNOFF_130_DIR=$(ECO_SIGNOFF_130_DIR) CHECK_REPORT_DIR=$(ECO_REPORTS)

.PHONY: eco-signoff-sources-130 eco-extra-bench eco-grid-current-130

# Pictures of the ECO: the block with the used spares and moved revision bits marked, and a close view
eco-picture: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_picture.py --def $(ECO_PNR)/final.def --spares eco/$(ECO)/spares.tsv \
		--nets $(ECO_PNR)/routed_nets.txt --revision-moves $(ECO_PNR)/revision_moves.tsv \
		--cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(VIEWS_MACRO_LEFS),--lef $(lef)) \
		--block-png $(ECO_REPORTS)/eco_block.png --close-png $(ECO_REPORTS)/eco_close.png

# The ECO's test patches alone on the release's RTL, where the new tests must fail
# The extra testbench's apply_drop run and the lanes unit bench at both LANES must report the apply
# copied during the dropped rest; the ID checks fail there too, since the release reads 0x02.
ECO_RELEASE_COPY = $(ECO_DIR)/src_release
ECO_TEST_PATCHES = $(filter-out eco/$(ECO)/rtl.patch,$(ECO_PATCHES))
ECO_RELEASE_WORK = $(ECO_DIR)/tests_release
ECO_RELEASE_RTL = $(shell test -f $(ECO_RELEASE_COPY)/design.json && python3 -c 'import json; \
	print(" ".join("$(ECO_RELEASE_COPY)/" + path for path in json.load(open("$(ECO_RELEASE_COPY)/design.json"))["files"]))')

eco-tests-release: $(ECO_TEST_PATCHES)
	$(call eco_sources,$(ECO_RELEASE_COPY),$(ECO_TEST_PATCHES))
	@mkdir -p $(ECO_RELEASE_WORK)
	@$(MAKE) --no-print-directory eco-tests-release-runs

eco-tests-release-runs:
	@status=0; \
	for lanes in 2 4; do \
		log=$(ECO_RELEASE_WORK)/lanes_$$lanes.log; \
		LANES=$$lanes sh $(ECO_RELEASE_COPY)/tb/unit/run_lanes.sh $(CURDIR)/$(ECO_RELEASE_WORK)/lanes_$$lanes > $$log 2>&1; \
		grep -m 3 -i 'apply copied during the dropped rest\|copy seen in cycle' $$log; \
		if grep -q 'apply copied during the dropped rest' $$log; then \
			echo "eco-tests-release: lanes_$$lanes fails on the release's RTL, as it must"; \
		else echo "eco-tests-release: lanes_$$lanes did not report the early copy, see $$log"; status=1; fi; \
	done; \
	printf '%s\n' $(ECO_RELEASE_COPY)/tests/extra/ondes_plx_extra_tb.sv $(ECO_RELEASE_RTL) $(BENCH_MODELS) \
		$(BENCH_LIBRARIES) > $(ECO_RELEASE_WORK)/files.f; \
	log=$(ECO_RELEASE_WORK)/apply_drop.log; \
	$(SIM) sim -f $(ECO_RELEASE_WORK)/files.f --top ondes_plx_extra_tb -DFUNCTIONAL --threads 1 --seed 1 \
		--cache $(ECO_RELEASE_WORK)/cache +test=apply_drop +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	grep -E 'BENCH ERROR: .*(round|ID)' $$log | cut -c1-160 | head -30; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'BENCH ERROR: .*apply round' $$log; then \
		echo "eco-tests-release: apply_drop fails on the release's RTL in rounds" \
			$$(grep 'BENCH ERROR' $$log | grep -o 'apply round [0-9]*' | sort -u -k3n | awk '{print $$3}' | tr '\n' ' '); \
	else echo "eco-tests-release: apply_drop did not fail its rounds, see $$log"; status=1; fi; \
	exit $$status

# Worst setup and hold paths through the ECO's cells and the loads they drive
# eco-paths reads sign-off's parasitics; eco-paths-views reads the views' extraction of the ECO's
# database, so the new nets can be timed at both corners and both clocks ahead of sign-off.
ECO_PATHS_PINS = $(shell sed -n 's/^\(spare_[a-z0-9_]*\)\t.*/\1/p' eco/$(ECO)/spares.tsv | sed 's|$$|/*|') \
	$(shell sed -n 's/^eco_connect \([^s][^ ]*\) \([A-Z0-9_]*\) eco_.*/\1\/\2/p' eco/$(ECO)/change.tcl)
ECO_PATHS_RUNS = "func slow 8.51" "func fast 8.51" "func slow 7.69" "func fast 7.69" "shift slow 8.51" "shift fast 8.51"
ECO_VIEWS_PARASITICS = $(ECO_DIR)/views_parasitics

eco-paths: $(ECO_PNR)/final.def
	@$(call pin_paths,$(ECO_PNR)/final.def,$(ECO_SIGNOFF_DIR)/parasitics,$(ECO_PATHS_PINS),$(ECO_PATHS_RUNS),$(ECO_REPORTS)/eco_paths.rpt,eco-paths)

eco-paths-views: $(ECO_PNR)/final.def eco-views
	@mkdir -p $(ECO_VIEWS_PARASITICS)
	ln -sfn $(abspath $(ECO_VIEWS_DIR))/ondes_plx_slow.spef $(ECO_VIEWS_PARASITICS)/slow_1p08V_125C.spef
	ln -sfn $(abspath $(ECO_VIEWS_DIR))/ondes_plx_fast.spef $(ECO_VIEWS_PARASITICS)/fast_1p32V_m40C.spef
	@$(call pin_paths,$(ECO_PNR)/final.def,$(ECO_VIEWS_PARASITICS),$(ECO_PATHS_PINS),$(ECO_PATHS_RUNS),$(ECO_REPORTS)/eco_paths_views.rpt,eco-paths)

# Small picture of the ECO's routed layout for the README, written into runs/
eco-layout-picture: flow/route_image.tcl $(ECO_PNR)/final.def
	PNR_DIR=$(ECO_PNR) PNR_IMAGE=runs/layout.png PNR_IMAGE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(ECO_PNR)/logs/layout_picture.log flow/route_image.tcl

# Trial revision ECO on the release, never released
# The trial sets the revision to 0xFA on Metal1, Via1 and Metal2 alone and uses no spare. Its layout is
# made again on every run from the release's database as it stands (-o), because remaking that database
# after a newer synthesis would change the trial's base. Each step is a recipe line of its own that notes
# a failure, as in the sign-off target.
REVISION_TRIAL = revision_trial
REVISION_TRIAL_DIR = build/eco/$(REVISION_TRIAL)
REVISION_TRIAL_CONFIG = signoff/ondes_plx_eco_$(REVISION_TRIAL).toml
REVISION_TRIAL_SIGNOFF = build/signoff/$(REVISION_TRIAL)
REVISION_TRIAL_FAILED = $(REVISION_TRIAL_DIR)/failed.txt
REVISION_TRIAL_DAMAGED = $(REVISION_TRIAL_DIR)/damaged
revision_trial_make = $(MAKE) --no-print-directory -o $(PNR_DIR)/final.odb ECO=$(REVISION_TRIAL)

.PHONY: revision-trial revision-trial-damaged

# Check the trial's layout with sign-off and the layer check
# A sign-off run with --only ends in SIGNOFF PARTIAL when none of its checks failed.
revision-trial:
	@mkdir -p $(REVISION_TRIAL_DIR); rm -f $(REVISION_TRIAL_FAILED) $(REVISION_TRIAL_DIR)/pnr/final.def
	$(revision_trial_make) -k eco-copy eco-synth eco-layout eco-gds || echo layout >> $(REVISION_TRIAL_FAILED)
	signoff run $(REVISION_TRIAL_CONFIG) --only frozen,equiv,drc,lvs,routing -j $(SIGNOFF_JOBS) \
		--out $(REVISION_TRIAL_SIGNOFF) | tee $(REVISION_TRIAL_DIR)/signoff.log; \
		test $${PIPESTATUS[0]} -eq 0 && tail -1 $(REVISION_TRIAL_DIR)/signoff.log | grep -qE '^SIGNOFF (PARTIAL|PASS)' \
		|| echo signoff >> $(REVISION_TRIAL_FAILED)
	$(revision_trial_make) eco-layers || echo eco-layers >> $(REVISION_TRIAL_FAILED)
	$(MAKE) --no-print-directory revision-trial-damaged || echo revision-trial-damaged >> $(REVISION_TRIAL_FAILED)
	@if [ -s $(REVISION_TRIAL_FAILED) ]; then echo "revision-trial: FAIL:" $$(cat $(REVISION_TRIAL_FAILED)); exit 1; fi
	@echo "revision-trial: PASS"

# Check that the layer check fails on a copy of the trial with one revision stub drawn on Metal3
revision-trial-damaged:
	$(revision_trial_make) eco-layout
	@mkdir -p $(REVISION_TRIAL_DAMAGED)
	python3 scripts/eco_damage_stub.py --def $(REVISION_TRIAL_DIR)/pnr/final.def \
		--revision-moves $(REVISION_TRIAL_DIR)/pnr/revision_moves.tsv --out $(REVISION_TRIAL_DAMAGED)/final.def \
		| tee $(REVISION_TRIAL_DAMAGED)/damage.log; test $${PIPESTATUS[0]} -eq 0
	@net=$$(sed -n 's/^eco_damage_stub: net //p' $(REVISION_TRIAL_DAMAGED)/damage.log); \
	python3 scripts/eco_layers.py --base $(PNR_DIR)/final.def --eco $(REVISION_TRIAL_DAMAGED)/final.def \
		--revision-moves $(REVISION_TRIAL_DIR)/pnr/revision_moves.tsv --report $(REVISION_TRIAL_DAMAGED)/eco_layers.rpt \
		> $(REVISION_TRIAL_DAMAGED)/eco_layers.log; status=$$?; \
	grep -E '^(FAIL|eco layers)' $(REVISION_TRIAL_DAMAGED)/eco_layers.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL: revision net $$net changed on .*Metal3" $(REVISION_TRIAL_DAMAGED)/eco_layers.log; then \
		echo "revision-trial-damaged: PASS, the layer check fails on $$net with its stub on Metal3"; \
	else \
		echo "revision-trial-damaged: FAIL, the layer check did not fail on $$net with its stub on Metal3"; exit 1; \
	fi
