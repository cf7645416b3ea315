# ECO 1: CLIP COUNTER
# Release 1.0's sources stay as they are. The patches in eco/ go onto a copy
# under build/, in the order below, and the copy has its own design
# description, synthesis and routed databases.
ECO_NAME     := eco1
ECO_DIR      := build/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(filter $(wildcard eco/*.patch),eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SOURCES   = design.json $(shell find rtl tb model tests/model tests/cases -type f -not -name '*.pyc' | sort)

.PHONY: eco-source eco-synth eco-patches-apply

$(ECO_DIR)/src.sha: FORCE
	@python3 scripts/stamp.py $@ $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/model tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -N -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply to the 1.0 sources"; exit 1; }; \
	done
	python3 scripts/eco_design.py --root $(ECO_SRC) --out $@

eco-source: $(ECO_DESIGN)

# Each patch must apply, in order, to the 1.0 sources as they stand
eco-patches-apply: $(ECO_DESIGN)
	@echo "eco: $(ECO_PATCHES) apply to the 1.0 sources"

# The patched copy is synthesized by the 1.0 synthesis script
eco-synth: $(ECO_DESIGN)
	$(MAKE) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth synth

# ECO STAGES
# Each revision's ECO builds in $(PNR_PREFIX)<revision>_eco1 from a copy of
# that revision's routed 1.0 database. The stages keep content stamps, as
# the 1.0 stages do.
ECO_SYNTH    := $(ECO_DIR)/synth/$(TOP).v
ECO_BUILD    := $(PNR_PREFIX)$(ROUTE_REV)_$(ECO_NAME)
START_BUILD  := $(PNR_PREFIX)$(ROUTE_REV)
ECO_FINAL    := 14_eco1_finish
ECO_SETTINGS := flow/eco1.tcl $(ROUTE_SETTINGS)
CELL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PRECIOUS: $(ECO_BUILD)/%.odb $(ECO_BUILD)/%.sha $(ECO_SYNTH)

# The synthesis make call has this netlist as its own target
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_SYNTH): $(ECO_DESIGN)
	$(MAKE) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth synth
endif

# The start is the routed 1.0 database, byte for byte
$(ECO_BUILD)/start.sha: $(START_BUILD)/final.def FORCE
	@python3 scripts/stamp.py $@ $(START_BUILD)/final.def $(START_BUILD)/final.odb $(START_BUILD)/regions.txt

$(ECO_BUILD)/start.odb: $(ECO_BUILD)/start.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(START_BUILD)/final.odb $@
	cp $(START_BUILD)/regions.txt $(ECO_BUILD)/regions.txt

$(ECO_BUILD)/cones.sha: $(ECO_SYNTH) $(ECO_BUILD)/start.sha FORCE
	@python3 scripts/stamp.py $@ $(ECO_SYNTH) $(START_BUILD)/final.v scripts/eco_cones.py $(CELL_LIBERTY)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.sha
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_cones.py --new $(ECO_SYNTH) --routed $(START_BUILD)/final.v --liberty $(CELL_LIBERTY) \
	    --out $@.tmp > $(ECO_BUILD)/logs/cones.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/cones.log; exit 1; }
	mv $@.tmp $@
	@head -1 $(ECO_BUILD)/logs/cones.log

# $(1) stage script
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	PNR_REV=$(ROUTE_REV) PNR_BUILD=$(ECO_BUILD) PNR_THREADS=$(ROUTE_THREADS) PNR_NETLIST=$(ECO_SYNTH) \
	PNR_SDC=$(PNR_SDC) PNR_TOOL_HOOKS=$(PNR_TOOL_HOOKS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/$(1).tcl \
	    > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^stage \|^eco" $(ECO_BUILD)/logs/$(1).log || true
endef

# $(1) stage, $(2) checkpoint before it, $(3) more inputs
define eco_stage_rules
$(ECO_BUILD)/$(1).sha: $(ECO_BUILD)/$(2).odb $(3) FORCE
	@python3 scripts/stamp.py $$@ flow/$(1).tcl $(ECO_SETTINGS) $(PNR_SDC) $(ECO_BUILD)/$(2).odb \
	    flow/extract.tcl $(3) -- $$(ROUTE_WORDS)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	@rm -f $(ECO_BUILD)/$(1).odb
	$$(call eco_stage,$(1))
endef

$(eval $(call eco_stage_rules,12_eco1_place,start,$(ECO_BUILD)/cones.tcl))
$(eval $(call eco_stage_rules,13_eco1_route,12_eco1_place,))
$(eval $(call eco_stage_rules,14_eco1_finish,13_eco1_route,))

# make eco1-base and eco1-revb take each revision to its ECO's GDS
.PHONY: $(PNR_REVISIONS:%=eco1-%)
$(PNR_REVISIONS:%=eco1-%): eco1-%:
	$(MAKE) ROUTE_REV=$* ECO=$(ECO_NAME) route

# KEPT PINS
# Each ECO layout has its own 1.0 layout's die and pins exactly, and the
# second revision's ECO layout keeps the base ECO layout's pins as 1.0 does.
.PHONY: compare-pins-$(ECO_NAME)
compare-pins-$(ECO_NAME): $(ECO_BUILD)/final.def
	python3 scripts/compare_pins.py --same $(START_BUILD)/final.def $(ECO_BUILD)/final.def
	$(if $(filter revb,$(ROUTE_REV)),python3 scripts/compare_pins.py --offset $(PIN_OFFSET) \
	    $(PNR_PREFIX)base_$(ECO_NAME)/final.def $(ECO_BUILD)/final.def)

# FROZEN EXCEPTIONS
# Each ECO level's configuration takes its [frozen] exceptions from a file
# that scripts/frozen_except.py writes from the place stage's reports. make
# frozen-except-eco1 renews it; the layout checks fail where it is stale.
ECO_LEVEL_NAME := $(TOP)$(if $(filter-out base,$(ROUTE_REV)),_$(ROUTE_REV))_$(ECO_NAME)
FROZEN_EXCEPT  := signoff/$(ECO_LEVEL_NAME).frozen.toml
FROZEN_ARGS     = --level $(ECO_LEVEL_NAME) --removed $(ECO_BUILD)/reports/eco1_removed.txt \
                  --leaves $(ECO_BUILD)/reports/eco1_clock_leaves.txt

.PHONY: frozen-except-$(ECO_NAME) check-frozen-except-$(ECO_NAME)
frozen-except-$(ECO_NAME): $(ECO_BUILD)/final.def
	python3 scripts/frozen_except.py $(FROZEN_ARGS) --out $(FROZEN_EXCEPT)

check-frozen-except-$(ECO_NAME): $(ECO_BUILD)/final.def
	python3 scripts/frozen_except.py $(FROZEN_ARGS) --check $(FROZEN_EXCEPT)

# RECORDED LAYOUTS
# Each level's layout must rebuild byte for byte as the layout record keeps
# it. RELEASE_RECORD=runs/signoff_3.rst checks a 1.0 layout of release 1.0.
RELEASE_RECORD ?= runs/route_7.rst

.PHONY: check-release-def
check-release-def: $(ROUTE_BUILD)/final.def
	python3 scripts/check_release_def.py --record $(RELEASE_RECORD) --revision $(LEVEL) $<

# NEW CLOCK SINKS
# Each new flip-flop's clock arrival against its leaf and against the
# registers that the tree clocked before; it fails outside their span.
.PHONY: eco-clock-sinks
eco-clock-sinks: $(ECO_BUILD)/final.def scripts/eco_clock_sinks.tcl
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_ENV) ECO_LEAVES=$(ECO_BUILD)/reports/eco1_clock_leaves.txt ECO_SINKS_REPORT=$(CHECK_BUILD)/eco_clock_sinks.txt \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/eco_clock_sinks.tcl \
	    > $(CHECK_BUILD)/eco_clock_sinks.log 2>&1 || { tail -5 $(CHECK_BUILD)/eco_clock_sinks.log; exit 1; }
	@cat $(CHECK_BUILD)/eco_clock_sinks.txt
	@tail -1 $(CHECK_BUILD)/eco_clock_sinks.log

# PICTURES
# Each ECO layout beside its 1.0 picture in runs/
.PHONY: $(PNR_REVISIONS:%=route-picture-%-$(ECO_NAME))
$(PNR_REVISIONS:%=route-picture-%-$(ECO_NAME)): route-picture-%-$(ECO_NAME): flow/picture.tcl
	$(call draw_layout,$(PNR_PREFIX)$*_$(ECO_NAME)/final.def,runs/route_$*_$(ECO_NAME).png,$@)

# WORST PATHS THROUGH THE NEW LOGIC
# Each mode at each corner in a session of its own, for the run record
ECO_PATHS_BUILD  := $(ECO_BUILD)/eco_paths
ECO_PATHS_SCENES := func_slow func_typ func_fast shift_slow shift_fast

$(ECO_PATHS_BUILD)/%.tsv: $(ECO_BUILD)/final.def scripts/eco_paths.tcl
	@mkdir -p $(ECO_PATHS_BUILD)
	$(CHECK_ENV) REPORT_STAGE=$(ECO_FINAL) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	REPORT_CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@.tmp \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/eco_paths.tcl \
	    > $(ECO_PATHS_BUILD)/$*.log 2>&1 || { tail -20 $(ECO_PATHS_BUILD)/$*.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco-paths
eco-paths: $(ECO_PATHS_SCENES:%=$(ECO_PATHS_BUILD)/%.tsv)
	@cat $^
