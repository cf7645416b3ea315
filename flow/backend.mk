# ROUTING STAGES
# ROUTE_REV names the revision (base or revb). Each stage reads the one
# before from $(PNR_PREFIX)$(ROUTE_REV)/.
ROUTE_REV         ?= base
ROUTE_THREADS     ?= 8
ROUTE_ITERATIONS  ?= 64
GLOBAL_ROUTE_ARGS ?=
# ECO names a change made on the revision's routed database (eco1); the
# level's folders then carry its name too
ECO               ?=
LEVEL             := $(ROUTE_REV)$(if $(ECO),_$(ECO))
FINAL_STAGE       := $(if $(ECO),14_$(ECO)_finish,11_eco)
ROUTE_BUILD       := $(PNR_PREFIX)$(LEVEL)
LEVEL_NETLIST      = $(if $(ECO),$(ECO_SYNTH),$(PNR_NETLIST))
PLACED_DEF        := $(ROUTE_BUILD)/$(if $(ECO),12_$(ECO)_place,6_detail_place).def
PNR_TOOL_HOOKS    ?= tools/pnr_backend.tcl
ROUTE_SETTINGS    := flow/backend.tcl flow/common.tcl flow/settings.tcl flow/geometry.tcl flow/base.tcl \
                     $(call revision_files,$(ROUTE_REV)) \
                     constraints/$(TOP)_shift.sdc \
                     $(PNR_TOOL_HOOKS)
PYTHON_EXE        ?= python3

# The layout is made with the flow platform's technology and cell LEFs, whose
# via rules the DEF names, so the GDS is streamed with the same ones.
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS        := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
GDS_ARGS     := --map $(PLATFORM_DIR)/sg13g2.map \
                --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAMS:%=--lef $(KIT_DIR)/sg13g2_sram/lef/%.lef) \
                --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                $(SRAMS:%=--gds $(KIT_DIR)/sg13g2_sram/gds/%.gds)

.PHONY: route eco gds scan-shift reset-x clock-report check-reset-crossings check-reset-crossings-synth backend-checks \
        $(foreach r,$(PNR_REVISIONS),route-$(r) eco-$(r) backend-checks-$(r))

.PRECIOUS: $(ROUTE_BUILD)/%.odb $(ROUTE_BUILD)/%.sha

# $(1) stage script, $(2) more environment, $(3) log name if not the script's
define route_stage
	@mkdir -p $(ROUTE_BUILD)/logs $(ROUTE_BUILD)/reports
	PNR_REV=$(ROUTE_REV) PNR_BUILD=$(ROUTE_BUILD) PNR_THREADS=$(ROUTE_THREADS) PNR_NETLIST=$(PNR_NETLIST) \
	PNR_SDC=$(PNR_SDC) PNR_TOOL_HOOKS=$(PNR_TOOL_HOOKS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" $(2) \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/$(1).tcl \
	    > $(ROUTE_BUILD)/logs/$(or $(3),$(1)).log 2>&1 || { tail -30 $(ROUTE_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
	@grep -h "^stage " $(ROUTE_BUILD)/logs/$(or $(3),$(1)).log || true
endef

# Each stage has a content stamp over its script, the settings, the SDC,
# the options that reach it and the checkpoint before it, as the placement
# stages do.
ROUTE_WORDS = "$(PNR_VERSION)" "$(ROUTE_ITERATIONS)" "$(GLOBAL_ROUTE_ARGS)"

# $(1) stage, $(2) script, $(3) the stage before, $(4) more environment
define route_stage_rules
$(ROUTE_BUILD)/$(1).sha: $(ROUTE_BUILD)/$(3).odb FORCE
	@python3 scripts/stamp.py $$@ flow/$(2).tcl $(ROUTE_SETTINGS) $(PNR_SDC) $(ROUTE_BUILD)/$(3).odb \
	    flow/extract.tcl -- $$(ROUTE_WORDS) "$(4)"

$(ROUTE_BUILD)/$(1).odb: $(ROUTE_BUILD)/$(1).sha
	@rm -f $(ROUTE_BUILD)/$(1).odb
	$$(call route_stage,$(2),$(4),$(1))
endef

$(eval $(call route_stage_rules,7_cts,7_cts,6_detail_place,))
$(eval $(call route_stage_rules,8_global_route,8_global_route,7_cts,))
$(eval $(call route_stage_rules,9_detail_route,9_detail_route,8_global_route,))
$(eval $(call route_stage_rules,10_finish,10_finish,9_detail_route,))
$(eval $(call route_stage_rules,11_eco,11_eco,10_finish,))

# FINAL FILES
# The sign-off configuration names final.def and final.gds, copies of the
# last stage.
$(ROUTE_BUILD)/final.def: $(ROUTE_BUILD)/$(FINAL_STAGE).odb
	cp $(ROUTE_BUILD)/$(FINAL_STAGE).def $@
	cp $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(ROUTE_BUILD)/final.odb
	cp $(ROUTE_BUILD)/$(FINAL_STAGE).v $(ROUTE_BUILD)/final.v

$(ROUTE_BUILD)/final.gds: $(ROUTE_BUILD)/final.def flow/gds.py
	cd $(ROUTE_BUILD) && $(PYTHON_EXE) $(CURDIR)/flow/gds.py --def final.def --top $(TOP) --out final.gds $(GDS_ARGS) \
	    > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@tail -1 $(ROUTE_BUILD)/logs/gds.log

route: $(ROUTE_BUILD)/final.gds
eco: $(ROUTE_BUILD)/final.gds
gds: $(ROUTE_BUILD)/final.gds

# The same for a named revision
$(PNR_REVISIONS:%=route-%): route-%:
	$(MAKE) ROUTE_REV=$* route
$(PNR_REVISIONS:%=eco-%): eco-%:
	$(MAKE) ROUTE_REV=$* eco

# BACKEND CHECKS
# Each runs on the final netlist or database and fails on what it finds. The
# simulations take the fast corner's delays, and the cells' timing checks
# stay off, because the kit's scan flip-flop checks D while SCE selects SCD.
CHECK_BUILD := build/backend_checks_$(LEVEL)
CHECK_ENV    = PNR_REV=$(ROUTE_REV) PNR_BUILD=$(ROUTE_BUILD) PNR_THREADS=$(ROUTE_THREADS) PNR_NETLIST=$(LEVEL_NETLIST) \
               PNR_SDC=$(PNR_SDC) PNR_TOOL_HOOKS=$(PNR_TOOL_HOOKS) CHECK_STAGE=final
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAMS:%=$(KIT_DIR)/sg13g2_sram/verilog/%.v)
GATE_SIM     = $(SIM) +notimingchecks -f netlist.f

$(CHECK_BUILD)/netlist.f: $(ROUTE_BUILD)/final.def
	@mkdir -p $(CHECK_BUILD)
	printf '%s\n' $(CELL_MODELS) $(CURDIR)/$(ROUTE_BUILD)/final.v > $@

$(CHECK_BUILD)/final.sdf: $(ROUTE_BUILD)/final.def scripts/write_sdf.tcl
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_ENV) SDF_FILE=$@ $(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/write_sdf.tcl \
	    > $(CHECK_BUILD)/write_sdf.log 2>&1 || { tail -20 $(CHECK_BUILD)/write_sdf.log; exit 1; }

scan-shift: $(CHECK_BUILD)/netlist.f $(CHECK_BUILD)/final.sdf scripts/scan_shift_tb.sv scripts/scan_lengths.py
	python3 scripts/scan_lengths.py $(ROUTE_BUILD)/reports/scan_chains.rpt > $(CHECK_BUILD)/scan_lengths.txt
	cd $(CHECK_BUILD) && $(GATE_SIM) $(CURDIR)/scripts/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
	    +sdf=final.sdf $$(cat scan_lengths.txt) > scan_shift.log 2>&1 || { tail -20 scan_shift.log; exit 1; }
	@grep -h "^scan shift" $(CHECK_BUILD)/scan_shift.log

reset-x: $(CHECK_BUILD)/netlist.f $(CHECK_BUILD)/final.sdf scripts/reset_x_tb.sv
	cd $(CHECK_BUILD) && $(GATE_SIM) $(CURDIR)/scripts/reset_x_tb.sv --top reset_x_tb --seed 1 \
	    +sdf=final.sdf > reset_x.log 2>&1 || { tail -20 reset_x.log; exit 1; }
	@grep -h "^reset" $(CHECK_BUILD)/reset_x.log

clock-report: $(ROUTE_BUILD)/final.def scripts/clock_report.tcl
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_ENV) CLOCK_REPORT=$(CHECK_BUILD)/clock_report.txt \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/clock_report.tcl \
	    > $(CHECK_BUILD)/clock_report.log 2>&1 || { tail -20 $(CHECK_BUILD)/clock_report.log; exit 1; }
	@cat $(CHECK_BUILD)/clock_report.txt

# RESET CROSSINGS
# A flip-flop cleared by the other domain's reset port may be sampled by one
# flip-flop only, on the level's synthesized and routed netlists. The RTL has
# two such copies (core_down and reg_down), and a count that differs fails.
RESET_CROSSINGS = python3 scripts/check_reset_crossings.py --expect-copies 2 --liberty $(CELL_LIBERTY) \
                  $(SRAMS:%=--liberty $(KIT_DIR)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

check-reset-crossings-synth:
	@mkdir -p $(CHECK_BUILD)
	$(RESET_CROSSINGS) $(LEVEL_NETLIST) > $(CHECK_BUILD)/reset_crossings_synth.txt \
	    || { cat $(CHECK_BUILD)/reset_crossings_synth.txt; exit 1; }
	@cat $(CHECK_BUILD)/reset_crossings_synth.txt

check-reset-crossings: check-reset-crossings-synth $(ROUTE_BUILD)/final.def
	$(RESET_CROSSINGS) $(ROUTE_BUILD)/final.v > $(CHECK_BUILD)/reset_crossings_routed.txt \
	    || { cat $(CHECK_BUILD)/reset_crossings_routed.txt; exit 1; }
	@cat $(CHECK_BUILD)/reset_crossings_routed.txt

backend-checks: scan-shift reset-x clock-report $(if $(ECO),eco-clock-sinks)
$(PNR_REVISIONS:%=backend-checks-%): backend-checks-%:
	$(MAKE) ROUTE_REV=$* backend-checks

# FLOW TIMING
# Each mode at each corner in a session of its own, on the last stage's
# extraction, as sign-off times the layout. After a sign-off run the two
# are compared, and every worst slack must agree within 50 ps.
TIMING_BUILD   := $(ROUTE_BUILD)/timing
TIMING_SCENES  := $(foreach m,func shift,$(foreach c,slow typ fast,$(m)_$(c)))
TIMING_LIMIT   ?= 0.050

$(TIMING_BUILD)/%.tsv: $(ROUTE_BUILD)/final.def flow/timing_report.tcl
	@mkdir -p $(TIMING_BUILD)
	$(CHECK_ENV) REPORT_STAGE=$(FINAL_STAGE) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	REPORT_CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@.tmp \
	$(PNR) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/timing_report.tcl \
	    > $(TIMING_BUILD)/$*.log 2>&1 || { tail -20 $(TIMING_BUILD)/$*.log; exit 1; }
	mv $@.tmp $@
	@grep -h "^timing " $(TIMING_BUILD)/$*.log

flow-timing: $(TIMING_SCENES:%=$(TIMING_BUILD)/%.tsv)

compare-timing: flow-timing scripts/compare_timing.py
	python3 scripts/compare_timing.py --limit $(TIMING_LIMIT) --signoff $(SIGNOFF_OUT) \
	    $(TIMING_SCENES:%=$(TIMING_BUILD)/%.tsv) | tee $(TIMING_BUILD)/compare.txt
	@grep -q "^FLOW TIMING AGREES" $(TIMING_BUILD)/compare.txt

# SIGN-OFF
# Every level from the sources to the GDS, the project's own checks of the
# layout and the hand-off views, the sign-off command in full, then the
# flow's timing against sign-off's. Only SIGNOFF PASS passes. RECORD=1 renews
# runs/signoff.csv. make signoff-LEVEL does one level (base, revb, base-eco1,
# revb-eco1).
# The base's levels carry no revision in their names (ova_rx, ova_rx_eco1, ova_rx_g114)
SIGNOFF_CONFIG = signoff/$(TOP)$(patsubst _base%,%,_$(ROUTE_REV))$(if $(ECO),_$(ECO)).toml
SIGNOFF_OUT   ?= build/signoff_$(LEVEL)
# Eight jobs a run, two runs at a time, as in the release 1.1 run and the
# frozen bench's run (runs/signoff_4.rst, runs/signoff_5.rst), whose RTL
# checks passed. With six jobs a run the RTL check fell back to its second
# read after 41 to 50 minutes and failed on every level it reached
# (runs/signoff_6.rst).
SIGNOFF_JOBS  ?= 8

.PHONY: signoff signoff-layouts signoff-revision layout-checks flow-timing compare-timing \
        $(PNR_REVISIONS:%=signoff-%) $(PNR_REVISIONS:%=signoff-%-eco1)

# A grade's layout keeps its 1.0 layout's pins
GRADE_LEVEL = $(filter %_g114,$(ROUTE_REV))

layout-checks: $(ROUTE_BUILD)/final.gds
	python3 scripts/check_floorplan.py --revision $(ROUTE_REV) --netlist $(LEVEL_NETLIST) $(PLACED_DEF)
	$(if $(ECO),$(MAKE) ROUTE_REV=$(ROUTE_REV) compare-pins-$(ECO),$(if $(GRADE_LEVEL),$(MAKE) ROUTE_REV=$(ROUTE_REV) compare-pins-g114,$(if $(filter revb,$(ROUTE_REV)),$(MAKE) compare-pins)))
	$(if $(ECO),$(MAKE) ROUTE_REV=$(ROUTE_REV) check-frozen-except-$(ECO))
	$(MAKE) ROUTE_REV=$(ROUTE_REV) $(if $(ECO),ECO=$(ECO)) check-release-def
	$(MAKE) backend-checks
	$(MAKE) check-reset-crossings
	$(MAKE) check-views
	$(MAKE) check-models-$(LEVEL)

signoff-revision: layout-checks
	signoff run $(SIGNOFF_CONFIG) -D layout=$(ROUTE_BUILD)/final --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	    $(if $(RECORD),--record) > $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -5 $(SIGNOFF_OUT).log; \
	    test $$status -eq 0 && grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).log
	$(MAKE) compare-timing

$(PNR_REVISIONS:%=signoff-%): signoff-%:
	$(MAKE) ROUTE_REV=$* signoff-revision

$(PNR_REVISIONS:%=signoff-%-eco1): signoff-%-eco1:
	$(MAKE) ROUTE_REV=$* ECO=eco1 signoff-revision

# ALL LEVELS
# The 1.0 layouts of both revisions are built side by side, then ECO 1 on
# them beside the speed grade's layouts. Then each revision signs off its
# 1.0 level, its ECO level and its grade level in turn, side by side with the
# other revision, and make signoff fails if any level or own check fails.
# Two sign-off runs at a time: with four, the RTL check of a grade level
# failed on register matching that it passed alone (runs/route_g114.rst).
SIDE_BY_SIDE = LOG_DIR=build/side_by_side bash scripts/side_by_side.sh

signoff-layouts:
	$(MAKE) synth eco-synth grade-synth
	$(SIDE_BY_SIDE) "route_base=$(MAKE) route-base" "route_revb=$(MAKE) route-revb"
	$(SIDE_BY_SIDE) "eco1_base=$(MAKE) eco1-base" "eco1_revb=$(MAKE) eco1-revb" \
	    "g114_base=$(MAKE) route-base-g114" "g114_revb=$(MAKE) route-revb-g114"

# $(1) revision: its three levels in turn, failing if any failed
signoff_lane = $(MAKE) signoff-$(1); first=\$$?; $(MAKE) signoff-$(1)-eco1; second=\$$?; \
    $(MAKE) signoff-$(1)-g114 && exit \$$((first + second))

signoff: signoff-layouts
	$(SIDE_BY_SIDE) "signoff_base=$(call signoff_lane,base)" "signoff_revb=$(call signoff_lane,revb)"
