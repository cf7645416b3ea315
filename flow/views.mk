# HAND-OFF VIEWS
# The views of ROUTE_REV for the chip's top level, in $(VIEWS_PREFIX)<revision>.
# Each timing model is written in a session of its own, because with several
# corners loaded the fast model gets the slow corner's delays.
VIEWS_PREFIX   ?= build/views_
VIEWS_BUILD    := $(VIEWS_PREFIX)$(ROUTE_REV)
VIEWS_CORNERS  := slow typ fast
VIEWS_THREADS  ?= 4
VIEWS_SETTINGS := flow/views.tcl $(ROUTE_SETTINGS) $(FUNC_SDC)
SHIFT_SDC      := constraints/$(TOP)_shift.sdc

VIEWS_SHARED := $(addprefix $(VIEWS_BUILD)/$(TOP),.lef .v .spef _model.sdc)
VIEWS_FILES  := $(VIEWS_BUILD)/$(TOP).gds $(VIEWS_SHARED) \
                $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/$(TOP)_%.lib) \
                $(VIEWS_BUILD)/$(TOP)_func.sdc $(VIEWS_BUILD)/$(TOP)_shift.sdc

.PHONY: views check-views $(PNR_REVISIONS:%=views-%) $(PNR_REVISIONS:%=check-views-%)

# $(1) log name, $(2) more environment
define views_session
	@mkdir -p $(VIEWS_BUILD)/logs
	PNR_REV=$(ROUTE_REV) PNR_BUILD=$(ROUTE_BUILD) PNR_THREADS=$(VIEWS_THREADS) PNR_SDC=$(FUNC_SDC) \
	PNR_TOOL_HOOKS=$(PNR_TOOL_HOOKS) VIEWS_DIR=$(VIEWS_BUILD) $(2) \
	$(PNR) -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views.tcl \
	    > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^views: " $(VIEWS_BUILD)/logs/$(1).log || true
endef

# Abstract, netlist, parasitics and the models' SDC, from one session
$(VIEWS_SHARED) &: $(ROUTE_BUILD)/final.def $(VIEWS_SETTINGS)
	$(call views_session,abstract,)

$(VIEWS_BUILD)/$(TOP)_%.lib: $(VIEWS_BUILD)/$(TOP).spef $(VIEWS_BUILD)/$(TOP)_model.sdc $(VIEWS_SETTINGS)
	$(call views_session,$*,VIEW_CORNER=$*)

$(VIEWS_BUILD)/$(TOP).gds: $(ROUTE_BUILD)/final.gds
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

views: $(VIEWS_FILES)

$(PNR_REVISIONS:%=views-%): views-%:
	$(MAKE) ROUTE_REV=$* views

# CHECK
check-views: $(VIEWS_FILES) scripts/check_views.py
	python3 scripts/check_views.py $(ROUTE_BUILD)/final.def --lef $(VIEWS_BUILD)/$(TOP).lef \
	    $(VIEWS_CORNERS:%=--liberty $(VIEWS_BUILD)/$(TOP)_%.lib) --clock clk_core --clock clk_reg \
	    --top-layer TopMetal2 $(addprefix --file ,$(filter-out %.lef %.lib,$(VIEWS_FILES)))

$(PNR_REVISIONS:%=check-views-%): check-views-%:
	$(MAKE) ROUTE_REV=$* check-views
