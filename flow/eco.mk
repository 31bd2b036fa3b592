# Metal-only ECOs on a routed release
# The release's RTL, tests and flow stay as they are. An ECO's RTL and test changes are patches in
# eco/NAME/, applied here to a copy of the sources, and its netlist change is a script on the routed
# database that uses the spare cells and adds, moves or resizes no cell.
# No ECO has been made on the release 2.0 base yet. eco/clear_gap/ holds release 1.3's ECO on release
# 1.2 as its record: its patches are in the sources now, so applying them again stops, and its change
# script names release 1.2's nets. Name a new ECO with ECO=NAME.

ECO ?=
ECO_DIR = build/eco/$(ECO)
ECO_COPY = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_PNR = $(ECO_DIR)/pnr
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_REPORTS = $(ECO_DIR)/reports
ECO_SIGNOFF_DIR = build/signoff/ondes_plx_eco_$(ECO)
ECO_CONFIG = signoff/ondes_plx_eco_$(ECO).toml
ECO_REVISION = $(shell sed -n 's/^eco_revision //p' eco/$(ECO)/change.tcl)
ECO_SOURCES = design.json rtl tb model tests/cases
ECO_RTL = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

export ECO_DIR

.PHONY: eco eco-copy eco-synth eco-layout eco-gds eco-views eco-layers eco-spare-cells eco-own-checks eco-check-chains eco-unit \
	eco-signoff-sources eco-views-compare eco-views-readback eco-picture eco-tests-release eco-paths eco-layout-picture

# Layout, views and reports of the ECO
eco: eco-copy eco-layout eco-gds eco-views eco-layers eco-spare-cells eco-picture

# Copy the sources into a folder and apply patches there: $(call eco_sources,FOLDER,PATCHES)
define eco_sources
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r design.json rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	@for patch in $(2); do \
		echo "eco: applying $$patch to $(1)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
endef

# Copy the sources and apply the patches
eco-copy: $(ECO_DESIGN)

ifeq ($(strip $(ECO)),)
$(ECO_DESIGN) $(ECO_PNR)/final.def: eco-none
eco-none:
	@echo "eco: no ECO is named; give ECO=NAME for a folder eco/NAME/ made on this release"; exit 1
.PHONY: eco-none
endif

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_SOURCES) 2> /dev/null)
	$(call eco_sources,$(ECO_COPY),$(ECO_PATCHES))
	python3 scripts/eco_design.py --copy $(ECO_COPY) --out $@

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
	@grep -E '^eco_route:|Violations left|DRT-9950|DRT-9828' $(ECO_PNR)/logs/eco_route.log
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
	SPARE_USED=eco/$(ECO)/spares.tsv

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

# Sign-off of the ECO's sources alone, as CI runs it
eco-signoff-sources: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci_eco_$(ECO)

# Pictures of the ECO: the block with the used spares and moved revision bits marked, and a close view
eco-picture: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_picture.py --def $(ECO_PNR)/final.def --spares eco/$(ECO)/spares.tsv \
		--nets $(ECO_PNR)/routed_nets.txt --revision-moves $(ECO_PNR)/revision_moves.tsv \
		--cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(VIEWS_MACRO_LEFS),--lef $(lef)) \
		--block-png $(ECO_REPORTS)/eco_block.png --close-png $(ECO_REPORTS)/eco_close.png

# The ECO's test patches alone on the release's RTL, where the new tests must fail
ECO_RELEASE_COPY = $(ECO_DIR)/src_release
ECO_TEST_PATCHES = $(filter-out eco/$(ECO)/rtl.patch,$(ECO_PATCHES))
ECO_RELEASE_RUN = clear_gap

eco-tests-release: $(ECO_TEST_PATCHES)
	$(call eco_sources,$(ECO_RELEASE_COPY),$(ECO_TEST_PATCHES))
	@sh $(ECO_RELEASE_COPY)/tb/unit/run_back.sh $(CURDIR)/$(ECO_DIR)/unit_release/back > $(ECO_DIR)/unit_release.log 2>&1; \
	grep -E 'clear sweep.*offsets|ERROR|BACK (PASS|FAIL)' $(ECO_DIR)/unit_release.log; \
	$(MAKE) --no-print-directory -C $(ECO_RELEASE_COPY) -f tb/bench.mk bench BENCH_RUNS=$(ECO_RELEASE_RUN) \
		BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench_release > $(ECO_DIR)/bench_release.log 2>&1; \
	grep -B1 'BENCH ERROR' $(ECO_DIR)/bench_release/$(ECO_RELEASE_RUN).log | grep -E 'drain|ERROR'; \
	tail -n 2 $(ECO_DIR)/bench_release.log; \
	if grep -q 'offsets failed' $(ECO_DIR)/unit_release.log && grep -q 'BACK FAIL' $(ECO_DIR)/unit_release.log \
		&& grep -q 'BENCH FAIL' $(ECO_DIR)/bench_release/$(ECO_RELEASE_RUN).log; then \
		echo "eco-tests-release: the unit sweeps and $(ECO_RELEASE_RUN) fail on the release's RTL, as they must"; \
	else echo "eco-tests-release: a new test passed on the release's RTL"; exit 1; fi

# Worst setup and hold paths through the ECO's cells, with sign-off's parasitics
ECO_PATHS_PINS = $(shell sed -n 's/^\(spare_[a-z0-9_]*\)\t.*/\1/p' eco/$(ECO)/spares.tsv | sed 's|$$|/*|')

eco-paths: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/eco_paths.rpt
	@for run in "func slow" "func fast" "shift slow" "shift fast"; do \
		ECO_PATHS_RUN="$$run" ECO_PATHS_DEF=$(ECO_PNR)/final.def ECO_PATHS_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
		ECO_PATHS_PINS="$(ECO_PATHS_PINS)" $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl \
			> $(ECO_DIR)/eco_paths.log 2>&1 || { tail -5 $(ECO_DIR)/eco_paths.log; exit 1; }; \
		grep '^PATH' $(ECO_DIR)/eco_paths.log | tee -a $(ECO_REPORTS)/eco_paths.rpt; \
	done
	@test -s $(ECO_REPORTS)/eco_paths.rpt

# Small picture of the ECO's routed layout for the README, written into runs/
eco-layout-picture: flow/route_image.tcl $(ECO_PNR)/final.def
	PNR_DIR=$(ECO_PNR) PNR_IMAGE=runs/layout.png PNR_IMAGE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -log $(ECO_PNR)/logs/layout_picture.log flow/route_image.tcl
