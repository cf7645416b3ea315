# HAND-OFF VIEWS
# The views of each level for the chip's top level, in $(VIEWS_PREFIX)<level>.
# Each timing model is written in a session of its own, because with several
# corners loaded the fast model gets the slow corner's delays.
VIEWS_PREFIX   ?= build/views_
VIEWS_BUILD    := $(VIEWS_PREFIX)$(LEVEL)
VIEWS_WORK     := $(VIEWS_BUILD)/work
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift
VIEWS_MODELS   := slow typ fast shift_slow shift_fast
VIEWS_THREADS  ?= 4
SHIFT_SDC      := constraints/$(TOP)_shift.sdc
KIT_NETLISTS   := $(KIT_DIR)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(SRAMS:%=$(KIT_DIR)/sg13g2_sram/cdl/%.cdl)

VIEWS_SPEFS  := $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/$(TOP)_%.spef)
VIEWS_SHARED := $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v $(VIEWS_SPEFS) $(VIEWS_WORK)/$(TOP).written.cdl
VIEWS_FILES  := $(VIEWS_BUILD)/$(TOP).gds $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v \
                $(VIEWS_BUILD)/$(TOP).cdl $(VIEWS_SPEFS) $(VIEWS_MODES:%=$(VIEWS_BUILD)/$(TOP)_%.sdc) \
                $(VIEWS_MODELS:%=$(VIEWS_BUILD)/$(TOP)_%.lib)

.PHONY: views views-level check-views $(PNR_REVISIONS:%=views-%) $(PNR_REVISIONS:%=views-%-eco1) $(PNR_REVISIONS:%=check-views-%) $(PNR_REVISIONS:%=check-views-%-eco1)

# $(1) log name, $(2) more environment
define views_session
	@mkdir -p $(VIEWS_BUILD)/logs $(VIEWS_WORK)
	PNR_REV=$(ROUTE_REV) PNR_BUILD=$(ROUTE_BUILD) PNR_THREADS=$(VIEWS_THREADS) PNR_SDC=$(FUNC_SDC) \
	PNR_TOOL_HOOKS=$(PNR_TOOL_HOOKS) VIEWS_DIR=$(VIEWS_BUILD) $(2) \
	$(PNR) -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views.tcl \
	    > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^views: " $(VIEWS_BUILD)/logs/$(1).log || true
endef

# The stamp is rewritten only when the content of the routed layout, the
# scripts or the constraints changes, so the views follow content, not dates
$(VIEWS_WORK)/inputs.sha: $(ROUTE_BUILD)/final.def FORCE
	@python3 scripts/stamp.py $@ $(ROUTE_BUILD)/final.def $(ROUTE_BUILD)/final.odb flow/views.tcl flow/extract.tcl \
	    $(ROUTE_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- "$(PNR_VERSION)"

# Abstract, netlists and parasitics, from one session
$(VIEWS_SHARED) &: $(VIEWS_WORK)/inputs.sha
	$(call views_session,abstract,VIEW_STEP=abstract)

$(VIEWS_BUILD)/$(TOP).cdl: $(VIEWS_WORK)/$(TOP).written.cdl flow/netlist_spice.py
	python3 flow/netlist_spice.py $< $(KIT_NETLISTS:%=--include %) --out $@

# Each mode's constraints, with every corner's parasitics, and the models'
# copy without the driving cell
$(VIEWS_BUILD)/$(TOP)_%.sdc $(VIEWS_WORK)/$(TOP)_%_model.sdc: $(VIEWS_SPEFS) $(VIEWS_WORK)/inputs.sha
	$(call views_session,$*,VIEW_STEP=constraints VIEW_MODE=$*)

# $(1) model, $(2) mode, $(3) corner
define views_model
$(VIEWS_BUILD)/$(TOP)_$(1).lib: $(VIEWS_BUILD)/$(TOP)_$(3).spef $(VIEWS_WORK)/$(TOP)_$(2)_model.sdc $(VIEWS_WORK)/inputs.sha
	$$(call views_session,$(1),VIEW_STEP=model VIEW_MODE=$(2) VIEW_CORNER=$(3))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner),func,$(corner))))
$(foreach corner,slow fast,$(eval $(call views_model,shift_$(corner),shift,$(corner))))

$(VIEWS_BUILD)/$(TOP).gds: $(ROUTE_BUILD)/final.gds
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

views-level: $(VIEWS_FILES)

# make views builds the views of all six levels: release 1.0, ECO 1 and the
# speed grade of each revision. views-REVISION and views-REVISION-eco1 build
# one; the grade's are views-REVISION-g114.
views:
	$(foreach r,$(PNR_REVISIONS),$(MAKE) ROUTE_REV=$(r) views-level && $(MAKE) ROUTE_REV=$(r) ECO=eco1 views-level && \
	    $(GRADE_MAKE) ROUTE_REV=$(r)_g114 views-level && ) true

$(PNR_REVISIONS:%=views-%): views-%:
	$(MAKE) ROUTE_REV=$* views-level

$(PNR_REVISIONS:%=views-%-eco1): views-%-eco1:
	$(MAKE) ROUTE_REV=$* ECO=eco1 views-level

# CHECK
# The notch's size comes from the flow settings, and the check finds the
# notch itself in the routed DEF.
NOTCH_SIZE = $(shell printf 'source flow/%s.tcl\nputs "$$notch_width $$notch_height"\n' $(ROUTE_REV) | tclsh)

check-views: $(VIEWS_FILES) scripts/check_views.py
	python3 scripts/check_views.py $(ROUTE_BUILD)/final.def --lef $(VIEWS_BUILD)/$(TOP).lef --notch-size $(NOTCH_SIZE) \
	    $(VIEWS_MODELS:%=--liberty $(VIEWS_BUILD)/$(TOP)_%.lib) --clock clk_core --clock clk_reg \
	    --top-layer TopMetal2 $(foreach corner,$(VIEWS_CORNERS),--spef $(corner)=$(VIEWS_BUILD)/$(TOP)_$(corner).spef) \
	    $(VIEWS_MODES:%=--sdc $(VIEWS_BUILD)/$(TOP)_%.sdc) --spice $(VIEWS_BUILD)/$(TOP).cdl --kit-root $(PDK_ROOT) \
	    --file $(VIEWS_BUILD)/$(TOP).gds --file $(VIEWS_BUILD)/$(TOP).v

$(PNR_REVISIONS:%=check-views-%): check-views-%:
	$(MAKE) ROUTE_REV=$* check-views

$(PNR_REVISIONS:%=check-views-%-eco1): check-views-%-eco1:
	$(MAKE) ROUTE_REV=$* ECO=eco1 check-views

$(PNR_REVISIONS:%=views-%-g114): views-%-g114:
	$(GRADE_MAKE) ROUTE_REV=$*_g114 views-level

$(PNR_REVISIONS:%=check-views-%-g114): check-views-%-g114:
	$(GRADE_MAKE) ROUTE_REV=$*_g114 check-views
