# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(PNR_DIR)/final.odb
VIEWS_DEF ?= $(PNR_DIR)/final.def
VIEWS_SCAN ?= $(PNR_DIR)/ondes_plx.scan
VIEWS_GDS ?= $(PNR_DIR)/ondes_plx.gds
VIEWS_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEWS_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
VIEWS_MACRO_LEFS = $(filter-out $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF),$(PNR_LEFS))
VIEWS_CORNERS = slow fast typ
VIEWS_MODES = func shift func130
VIEWS_MODELS = func_slow func_fast func_typ shift_slow shift_fast func130_slow func130_fast func130_typ
VIEWS_SDC_func = $(PNR_SDC_FUNC)
VIEWS_SDC_shift = $(PNR_SDC_SHIFT)
VIEWS_SDC_func130 = $(PNR_SDC_FUNC)
VIEWS_WORK = $(VIEWS_DIR)/work

# Scale the wire capacitance of each corner as sign-off does
# Sign-off extracts once with the nominal rules and keeps the resistance nominal at every corner.
VIEWS_CAP_SCALE_slow = 1.12
VIEWS_CAP_SCALE_fast = 0.88
VIEWS_CAP_SCALE_typ = 1.0

# Set the clk period of each mode's grade
# The flow exports PLX_CLK_PERIOD for the grade that it builds, so every session here and every
# written SDC names its own: func and shift at 117.5 MHz, the specification's grade, func130 at 130 MHz.
VIEWS_PERIOD_func = 8.51
VIEWS_PERIOD_shift = 8.51
VIEWS_PERIOD_func130 = 7.69
views_period = $(or $(VIEWS_PERIOD_$(1)),$(error views: no clk period for the mode '$(1)'))

# Leave scan_en and test_mode free in the shift model, so that it carries their arcs
VIEWS_MODEL_OPTIONS_func = --drop-driving-cell
VIEWS_MODEL_OPTIONS_shift = --drop-driving-cell --drop-case-analysis
VIEWS_MODEL_OPTIONS_func130 = --drop-driving-cell

export VIEWS_DIR VIEWS_ODB VIEWS_RULES VIEWS_TECH_LEF VIEWS_CELL_LEF VIEWS_WORK

views_run = PLX_CLK_PERIOD=$(call views_period,$(3)) \
	$(if $(PNR),$(PNR),$(error PNR is not set, include tools/tools.mk ahead of flow/views.mk)) \
	-log $(VIEWS_WORK)/$(or $(2),$(1)).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $(VIEWS_WORK)/$(or $(2),$(1)).log; exit 1; }
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ondes_plx_$(corner).spef)
VIEWS_LIBS = $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/ondes_plx_$(model).lib)
VIEWS_MODEL_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/ondes_plx_$(mode)_model.sdc)
VIEWS_FILES = $(VIEWS_DIR)/ondes_plx.lef $(VIEWS_DIR)/ondes_plx.v $(VIEWS_DIR)/ondes_plx.scan $(VIEWS_SPEFS) $(VIEWS_LIBS) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ondes_plx_$(mode).sdc)

# The GDS is copied only where the flow has streamed it already
ifneq ($(wildcard $(VIEWS_GDS)),)
VIEWS_FILES += $(VIEWS_DIR)/ondes_plx.gds
endif

.PHONY: views clean-views test-views-check views-compare views-readback
.PRECIOUS: $(VIEWS_WORK)/arrival_%.txt

views: $(VIEWS_FILES)
	python3 flow/views_check.py --lef $(VIEWS_DIR)/ondes_plx.lef --verilog $(VIEWS_DIR)/ondes_plx.v \
		$(foreach lib,$(VIEWS_LIBS),--lib $(lib)) \
		$(foreach model,$(filter shift_%,$(VIEWS_MODELS)),--shift-lib $(VIEWS_DIR)/ondes_plx_$(model).lib) \
		$(foreach corner,$(VIEWS_CORNERS),--spef $(VIEWS_DIR)/ondes_plx_$(corner).spef \
			--spef-scale $(corner)=$(VIEWS_DIR)/ondes_plx_$(corner).spef=$(VIEWS_CAP_SCALE_$(corner))) \
		--def $(VIEWS_DEF) --tech-lef $(VIEWS_TECH_LEF) $(foreach lef,$(VIEWS_MACRO_LEFS),--macro-lef $(lef))
	@$(if $(wildcard $(VIEWS_GDS)),,echo "views: no GDS at $(VIEWS_GDS), so none was copied")

$(VIEWS_WORK):
	mkdir -p $@

# Abstract, with the L outline set from the routed DEF and the antenna areas counted from the cells
# The abstract, netlist and parasitics read no constraints. They are run at the functional
# mode's period only so that no session takes the flow's.
$(VIEWS_WORK)/ondes_plx_abstract.lef: flow/views_lef.tcl flow/views_common.tcl $(VIEWS_ODB) | $(VIEWS_WORK)
	$(call views_run,views_lef,,func)

$(VIEWS_DIR)/ondes_plx.lef: flow/views_lef.py $(VIEWS_WORK)/ondes_plx_abstract.lef $(VIEWS_DEF) $(VIEWS_CELL_LEF)
	python3 flow/views_lef.py --lef $(VIEWS_WORK)/ondes_plx_abstract.lef --def $(VIEWS_DEF) --cell-lef $(VIEWS_CELL_LEF) -o $@

$(VIEWS_DIR)/ondes_plx.v: flow/views_netlist.tcl flow/views_common.tcl $(VIEWS_ODB) | $(VIEWS_WORK)
	$(call views_run,views_netlist,,func)

# Parasitics, extracted once and scaled for each corner
$(VIEWS_WORK)/ondes_plx_nominal.spef: flow/views_extract.tcl flow/views_common.tcl flow/kit_rc.tcl $(VIEWS_ODB) $(VIEWS_TECH_LEF) | $(VIEWS_WORK)
	$(call views_run,views_extract,,func)

$(VIEWS_DIR)/ondes_plx_%.spef: flow/views_spef.py $(VIEWS_WORK)/ondes_plx_nominal.spef
	python3 flow/views_spef.py $(VIEWS_WORK)/ondes_plx_nominal.spef --corner $* --cap-scale $(VIEWS_CAP_SCALE_$*) -o $@

# Timing models, one mode and corner a session
# The model's SDC drops the input driving cell, which the model would otherwise count into every arc.
$(VIEWS_WORK)/ondes_plx_%_model.sdc: flow/views_sdc.py flow/views.mk $(PNR_SDC) | $(VIEWS_WORK)
	python3 flow/views_sdc.py $(VIEWS_SDC_$*) $(VIEWS_MODEL_OPTIONS_$*) --env PLX_CLK_PERIOD=$(call views_period,$*) -o $@

$(VIEWS_DIR)/ondes_plx_%.lib: flow/views_timing.tcl flow/views_derate.py flow/views_common.tcl $(VIEWS_ODB) \
		$(VIEWS_SPEFS) $(VIEWS_MODEL_SDCS) | $(VIEWS_WORK)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
		VIEWS_SDC=$(VIEWS_WORK)/ondes_plx_$(call views_mode,$*)_model.sdc \
		$(call views_run,views_timing,views_timing_$*,$(call views_mode,$*))
	@grep -E '^(worst slack|tns|views:)' $(VIEWS_WORK)/views_timing_$*.log
	python3 flow/views_derate.py $(VIEWS_WORK)/ondes_plx_$*_underated.lib -o $@

# Hold and setup between clk and clk_reg on the flow's final layout, with the views' parasitics and
# constraints (make pnr-crossing-check, part of make pnr)
# Hold is timed with the fast parasitics, setup with the slow ones at the 130 MHz grade's period. The
# views' parasitics must be the final database's, so the rules stop if the views are set to another one.
PNR_CROSSING_SPEF_hold = $(VIEWS_DIR)/ondes_plx_fast.spef
PNR_CROSSING_SPEF_setup = $(VIEWS_DIR)/ondes_plx_slow.spef
PNR_CROSSING_SDC_hold = $(VIEWS_WORK)/ondes_plx_func_model.sdc
PNR_CROSSING_SDC_setup = $(VIEWS_WORK)/ondes_plx_func130_model.sdc

$(PNR_DIR)/reports/crossing_%.rpt: flow/crossing_check.tcl $(PNR_COMMON) $(PNR_DIR)/final.odb \
		$(VIEWS_SPEFS) $(VIEWS_MODEL_SDCS) | $(PNR_DIR)/reports
	@test "$(VIEWS_ODB)" = "$(PNR_DIR)/final.odb" \
		|| { echo "crossing $*: the views are set to $(VIEWS_ODB), not $(PNR_DIR)/final.odb"; exit 1; }
	PNR_CROSSING_CHECK=$* PNR_CROSSING_SPEF=$(PNR_CROSSING_SPEF_$*) PNR_CROSSING_SDC=$(PNR_CROSSING_SDC_$*) \
		$(call pnr_run,crossing_check,crossing_$*)

# Constraints of each mode in one file, with the clock arrival calls resolved on this layout
$(VIEWS_WORK)/arrival_%.txt: flow/views_arrival.tcl flow/views_common.tcl flow/views.mk $(VIEWS_ODB) $(PNR_SDC) \
		$(VIEWS_DIR)/ondes_plx_slow.spef $(VIEWS_DIR)/ondes_plx_fast.spef | $(VIEWS_WORK)
	VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_SDC_$*) $(call views_run,views_arrival,views_arrival_$*,$*)

$(VIEWS_DIR)/ondes_plx_%.sdc: flow/views_sdc.py flow/views.mk $(PNR_SDC) $(VIEWS_WORK)/arrival_%.txt
	python3 flow/views_sdc.py $(VIEWS_SDC_$*) --env PLX_CLK_PERIOD=$(call views_period,$*) \
		--arrivals $(VIEWS_WORK)/arrival_$*.txt -o $@

# Scan chains and layout, as the flow wrote them
$(VIEWS_DIR)/ondes_plx.scan: $(VIEWS_SCAN) | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/ondes_plx.gds: $(VIEWS_GDS) | $(VIEWS_WORK)
	cp $< $@

# Model arcs beside the block's own paths, one port of each interface
# The paths between clk and clk_reg are reported at both grades, since they set the clk_reg window.
VIEWS_COMPARE_MODELS = func_slow func_fast func130_slow func130_fast shift_slow shift_fast
VIEWS_COMPARE_PORTS = s_video_tdata[0] m_plot_tvalid s_axil_rdata[0] ssr_data[0] scan_in[1] scan_out[1]
export VIEWS_COMPARE_PORTS

$(VIEWS_WORK)/compare_%.rpt: flow/views_compare.tcl flow/views_common.tcl $(VIEWS_ODB) $(VIEWS_SPEFS) $(VIEWS_MODEL_SDCS)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
		VIEWS_SDC=$(VIEWS_WORK)/ondes_plx_$(call views_mode,$*)_model.sdc \
		$(call views_run,views_compare,views_compare_$*,$(call views_mode,$*))

# clk_reg window promised to the chip at both grades, in ns before and after clk
VIEWS_PROMISE_EARLY = 0.27
VIEWS_PROMISE_LATE = 0.45

views-compare: flow/views_compare.py $(foreach model,$(VIEWS_COMPARE_MODELS),$(VIEWS_WORK)/compare_$(model).rpt $(VIEWS_DIR)/ondes_plx_$(model).lib)
	python3 flow/views_compare.py --views $(VIEWS_DIR) --ports '$(VIEWS_COMPARE_PORTS)' \
		$(foreach model,$(VIEWS_COMPARE_MODELS),--model $(model)) -o $(VIEWS_WORK)/compare.rst \
		--promise-early $(VIEWS_PROMISE_EARLY) --promise-late $(VIEWS_PROMISE_LATE)

# Views read back in an empty top, as the chip reads them, one model a session
$(VIEWS_WORK)/readback_top.v: flow/views_top.py $(VIEWS_DIR)/ondes_plx.v
	python3 flow/views_top.py $(VIEWS_DIR)/ondes_plx.v -o $@

$(VIEWS_WORK)/readback_%.txt: flow/views_readback.tcl flow/views_common.tcl $(VIEWS_WORK)/readback_top.v \
		$(VIEWS_DIR)/ondes_plx.lef $(VIEWS_DIR)/ondes_plx_%.lib $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ondes_plx_$(mode).sdc)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
		$(call views_run,views_readback,readback_$*,$(call views_mode,$*))
	{ grep -E '^(views:|wns|tns|Warning:)' $(VIEWS_WORK)/readback_$*.log; \
	  grep -oE '(WARNING|ERROR) [A-Z]+-[0-9]+' $(VIEWS_WORK)/readback_$*.log | sort | uniq -c; } > $@

views-readback: $(foreach model,$(VIEWS_MODELS),$(VIEWS_WORK)/readback_$(model).txt)
	@for file in $^; do echo "== $$file"; grep -v 'against .* at its port' $$file; done

# The check must fail on a damaged copy of the views
test-views-check: $(VIEWS_DIR)/ondes_plx.lef $(VIEWS_DIR)/ondes_plx.v $(VIEWS_DIR)/ondes_plx_func_slow.lib \
		$(VIEWS_DIR)/ondes_plx_shift_slow.lib $(VIEWS_DEF)
	python3 tests/test_views_check.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) --work $(VIEWS_WORK)/damaged \
		--tech-lef $(VIEWS_TECH_LEF) $(foreach lef,$(VIEWS_MACRO_LEFS),--macro-lef $(lef))

clean-views:
	rm -rf $(VIEWS_DIR)
