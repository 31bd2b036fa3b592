# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(PNR_DIR)/final.odb
VIEWS_DEF ?= $(PNR_DIR)/final.def
VIEWS_SCAN ?= $(PNR_DIR)/ondes_plx.scan
VIEWS_GDS ?= $(PNR_DIR)/ondes_plx.gds
VIEWS_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEWS_CORNERS ?= slow fast typ
VIEWS_MODES = func shift
VIEWS_SDC_func = $(PNR_SDC_FUNC)
VIEWS_SDC_shift = $(PNR_SDC_SHIFT)
VIEWS_WORK = $(VIEWS_DIR)/work

export VIEWS_DIR VIEWS_ODB VIEWS_RULES VIEWS_WORK

views_run = $(if $(PNR),$(PNR),$(error PNR is not set, include tools/tools.mk ahead of flow/views.mk)) \
	-log $(VIEWS_WORK)/$(or $(2),$(1)).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $(VIEWS_WORK)/$(or $(2),$(1)).log; exit 1; }

VIEWS_FILES = $(VIEWS_DIR)/ondes_plx.lef $(VIEWS_DIR)/ondes_plx.v $(VIEWS_DIR)/ondes_plx.scan \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ondes_plx_$(corner).lib $(VIEWS_DIR)/ondes_plx_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ondes_plx_$(mode).sdc)

# The GDS is copied only where the flow has streamed it already
ifneq ($(wildcard $(VIEWS_GDS)),)
VIEWS_FILES += $(VIEWS_DIR)/ondes_plx.gds
endif

.PHONY: views clean-views test-views-check
.PRECIOUS: $(VIEWS_WORK)/arrival_%.txt

views: $(VIEWS_FILES)
	python3 flow/views_check.py --lef $(VIEWS_DIR)/ondes_plx.lef --verilog $(VIEWS_DIR)/ondes_plx.v \
		$(foreach corner,$(VIEWS_CORNERS),--lib $(VIEWS_DIR)/ondes_plx_$(corner).lib) \
		$(foreach corner,$(VIEWS_CORNERS),--spef $(VIEWS_DIR)/ondes_plx_$(corner).spef) \
		--def $(VIEWS_DEF)
	@$(if $(wildcard $(VIEWS_GDS)),,echo "views: no GDS at $(VIEWS_GDS), so none was copied")

$(VIEWS_WORK):
	mkdir -p $@

# Abstract, with the L outline set from the routed DEF
$(VIEWS_WORK)/ondes_plx_abstract.lef: flow/views_lef.tcl flow/views_common.tcl $(VIEWS_ODB) | $(VIEWS_WORK)
	$(call views_run,views_lef)

$(VIEWS_DIR)/ondes_plx.lef: flow/views_lef.py $(VIEWS_WORK)/ondes_plx_abstract.lef $(VIEWS_DEF)
	python3 flow/views_lef.py --lef $(VIEWS_WORK)/ondes_plx_abstract.lef --def $(VIEWS_DEF) -o $@

$(VIEWS_DIR)/ondes_plx.v: flow/views_netlist.tcl flow/views_common.tcl $(VIEWS_ODB) | $(VIEWS_WORK)
	$(call views_run,views_netlist)

# Parasitics and timing model, one corner a session
# The model's SDC drops the input driving cell, which the model would otherwise count into every arc.
$(VIEWS_WORK)/ondes_plx_func_model.sdc: flow/views_sdc.py $(PNR_SDC) | $(VIEWS_WORK)
	python3 flow/views_sdc.py $(PNR_SDC_FUNC) --drop-driving-cell -o $@

$(VIEWS_DIR)/ondes_plx_%.lib $(VIEWS_DIR)/ondes_plx_%.spef: flow/views_timing.tcl flow/views_derate.py flow/views_common.tcl \
		$(VIEWS_ODB) $(VIEWS_WORK)/ondes_plx_func_model.sdc | $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/ondes_plx_func_model.sdc $(call views_run,views_timing,views_timing_$*)
	@grep -E '^(worst slack|tns|views:)' $(VIEWS_WORK)/views_timing_$*.log
	python3 flow/views_derate.py $(VIEWS_WORK)/ondes_plx_$*_underated.lib --corner $* -o $(VIEWS_DIR)/ondes_plx_$*.lib

# Constraints of each mode in one file, with the clock arrival calls resolved on this layout
$(VIEWS_WORK)/arrival_%.txt: flow/views_arrival.tcl flow/views_common.tcl $(VIEWS_ODB) $(PNR_SDC) \
		$(VIEWS_DIR)/ondes_plx_slow.spef $(VIEWS_DIR)/ondes_plx_fast.spef | $(VIEWS_WORK)
	VIEWS_MODE=$* $(call views_run,views_arrival,views_arrival_$*)

$(VIEWS_DIR)/ondes_plx_%.sdc: flow/views_sdc.py $(PNR_SDC) $(VIEWS_WORK)/arrival_%.txt
	python3 flow/views_sdc.py $(VIEWS_SDC_$*) --arrivals $(VIEWS_WORK)/arrival_$*.txt -o $@

# Scan chains and layout, as the flow wrote them
$(VIEWS_DIR)/ondes_plx.scan: $(VIEWS_SCAN) | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/ondes_plx.gds: $(VIEWS_GDS) | $(VIEWS_WORK)
	cp $< $@

# The check must fail on a damaged copy of the views
test-views-check: $(VIEWS_DIR)/ondes_plx.lef $(VIEWS_DIR)/ondes_plx.v $(VIEWS_DIR)/ondes_plx_slow.lib $(VIEWS_DEF)
	python3 tests/test_views_check.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) --work $(VIEWS_WORK)/damaged

clean-views:
	rm -rf $(VIEWS_DIR)
