# PLACEMENT STAGES
PNR_REVISIONS := base revb
PNR_THREADS   ?= 4
PNR_NETLIST   ?= $(SYNTH_NETLIST)
PNR_SDC       ?= $(FUNC_SDC)
# Each revision builds in $(PNR_PREFIX)<revision>; trials take another prefix
PNR_PREFIX    ?= build/pnr_
PNR_STAGES    := 1_floorplan 2_pdn 3_scan_replace 4_global_place 5_scan_stitch 6_detail_place
PNR_SETTINGS  := flow/common.tcl flow/settings.tcl flow/geometry.tcl flow/base.tcl
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null)
# A revision's own file, and the settings that it names to be read after the
# common ones
revision_files = flow/$(1).tcl $(if $(filter %_g114,$(1)),flow/g114.tcl)

.PHONY: $(foreach r,$(PNR_REVISIONS),place-$(r) global-place-$(r) floorplan-$(r) check-floorplan-$(r) picture-$(r) route-picture-$(r)) \
        compare-pins check-floorplan pnr-script test-flow-checks ci-flow

.PRECIOUS: $(foreach s,$(PNR_STAGES),$(PNR_PREFIX)%/$(s).sha $(PNR_PREFIX)%/$(s).odb) \
           $(PNR_PREFIX)%/regions.sha $(PNR_PREFIX)%/regions.txt

# STAMPS
# Each stage has a stamp over its script, the settings, the netlist, the SDC,
# the regions and the checkpoint before it. The stamp is rewritten only when
# that content changes, so a stage never reruns for a file date alone.
pnr_stamp = python3 scripts/stamp.py $(1) $(2) -- "$(PNR_VERSION)"

$(PNR_PREFIX)%/regions.sha: $(PNR_NETLIST) FORCE
	@$(call pnr_stamp,$@,$(PNR_NETLIST) flow/areas.py flow/layout_data.py flow/base.tcl flow/settings.tcl flow/geometry.tcl \
	    $(filter-out flow/base.tcl flow/revb.tcl,$(call revision_files,$*)))

$(PNR_PREFIX)%/regions.txt: $(PNR_PREFIX)%/regions.sha
	python3 flow/areas.py assign $(PNR_NETLIST) $@ $(if $(filter %_g114,$*),--revision $*)

# $(1) revision, $(2) script, $(3) stage
define pnr_run
	@mkdir -p $(PNR_PREFIX)$(1)/logs $(PNR_PREFIX)$(1)/reports
	@rm -f $(PNR_PREFIX)$(1)/$(3).odb $(PNR_PREFIX)$(1)/$(3).def
	PNR_REV=$(1) PNR_BUILD=$(PNR_PREFIX)$(1) PNR_THREADS=$(PNR_THREADS) PNR_NETLIST=$(PNR_NETLIST) \
	PNR_SDC=$(PNR_SDC) $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/$(2).tcl \
	    > $(PNR_PREFIX)$(1)/logs/$(2).log 2>&1 || { tail -30 $(PNR_PREFIX)$(1)/logs/$(2).log; \
	    echo "pnr: $(3) of $(1) failed, see $(PNR_PREFIX)$(1)/logs/$(2).log"; exit 1; }
	@grep -h "worst setup slack" $(PNR_PREFIX)$(1)/logs/$(2).log || true
endef

# $(1) stage, $(2) script, $(3) the checkpoint before it
define pnr_stage_rules
$(PNR_PREFIX)%/$(1).sha: $(3) $(PNR_PREFIX)%/regions.txt $(PNR_NETLIST) $(PNR_SDC) FORCE
	@$$(call pnr_stamp,$$@,$$(sort flow/$(2).tcl $$(call revision_files,$$*) $(PNR_SETTINGS) $(PNR_NETLIST) $(PNR_SDC) \
	    $(PNR_PREFIX)$$*/regions.txt $$(filter %.odb,$$^)))

$(PNR_PREFIX)%/$(1).odb: $(PNR_PREFIX)%/$(1).sha
	$$(call pnr_run,$$*,$(2),$(1))
endef

$(eval $(call pnr_stage_rules,1_floorplan,floorplan,))
$(eval $(call pnr_stage_rules,2_pdn,pdn,$(PNR_PREFIX)%/1_floorplan.odb))
$(eval $(call pnr_stage_rules,3_scan_replace,scan_replace,$(PNR_PREFIX)%/2_pdn.odb))
$(eval $(call pnr_stage_rules,4_global_place,global_place,$(PNR_PREFIX)%/3_scan_replace.odb))
$(eval $(call pnr_stage_rules,5_scan_stitch,scan_stitch,$(PNR_PREFIX)%/4_global_place.odb))
$(eval $(call pnr_stage_rules,6_detail_place,detail_place,$(PNR_PREFIX)%/5_scan_stitch.odb))

$(PNR_PREFIX)%/6_detail_place.v: $(PNR_PREFIX)%/6_detail_place.odb
	@test -s $@ || { echo "pnr: $@ was not written"; exit 1; }

$(PNR_REVISIONS:%=floorplan-%): floorplan-%: $(PNR_PREFIX)%/1_floorplan.odb
$(PNR_REVISIONS:%=global-place-%): global-place-%: $(PNR_PREFIX)%/4_global_place.odb
$(PNR_REVISIONS:%=place-%): place-%: $(PNR_PREFIX)%/6_detail_place.odb

# A Tcl script of one's own on the checkpoints of PNR_REV, such as a test's
# fault put into a copy of a checkpoint
PNR_REV ?= base
pnr-script:
	$(if $(PNR_SCRIPT),,$(error PNR_SCRIPT names no script))
	@mkdir -p $(PNR_PREFIX)$(PNR_REV)/logs
	PNR_REV=$(PNR_REV) PNR_BUILD=$(PNR_PREFIX)$(PNR_REV) PNR_THREADS=$(PNR_THREADS) PNR_NETLIST=$(PNR_NETLIST) \
	PNR_SDC=$(PNR_SDC) $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS) $(PNR_SCRIPT)

# CHECKS
$(PNR_REVISIONS:%=check-floorplan-%): check-floorplan-%: $(PNR_PREFIX)%/6_detail_place.odb
	python3 scripts/check_floorplan.py --revision $* --netlist $(PNR_NETLIST) $(PNR_PREFIX)$*/6_detail_place.def

check-floorplan: check-floorplan-base check-floorplan-revb

# The second revision's coordinates read this much lower than the base's (um)
PIN_OFFSET = 0 $(shell echo 'source flow/revb.tcl; puts $$strip_height' | tclsh)

compare-pins: $(PNR_PREFIX)base/6_detail_place.odb $(PNR_PREFIX)revb/6_detail_place.odb
	$(if $(word 2,$(PIN_OFFSET)),,$(error the second revision's strip_height could not be read from flow/revb.tcl))
	python3 scripts/compare_pins.py --offset $(PIN_OFFSET) \
	    $(PNR_PREFIX)base/6_detail_place.def $(PNR_PREFIX)revb/6_detail_place.def

# Faults put into the inputs and checkpoints of a scratch base build must
# stop the flow
test-flow-checks: $(SYNTH_NETLIST)
	FLOW_CHECKS_THREADS=$(PNR_THREADS) python3 tests/flow/test_flow_checks.py

# CI
# Synthesis, both revisions placed, the placed netlist's proof, the early
# sign-off, the floorplan checks, the flow's own fault tests and the reset
# crossings of both synthesized netlists
ci-flow:
	PNR_PREFIX=$(PNR_PREFIX) PNR_THREADS=$(PNR_THREADS) scripts/ci_flow.sh

# PICTURE
# The placer draws no pictures, so OpenROAD renders the DEF; a palette of 32
# colours keeps the file for runs/ small.
OPENROAD ?= openroad

# $(1) DEF, $(2) picture in runs/, $(3) target
define draw_layout
	PICTURE_DEF=$(1) PICTURE_PNG=$(dir $(1))picture.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(dir $(1))logs/picture.log 2>&1 \
	    || { tail -20 $(dir $(1))logs/picture.log; exit 1; }
	convert $(dir $(1))picture.png -colors 32 -set comment "generated by make $(3) (flow/picture.tcl)" PNG8:$(2)
endef

$(PNR_REVISIONS:%=picture-%): picture-%: $(PNR_PREFIX)%/6_detail_place.odb flow/picture.tcl
	$(call draw_layout,$(PNR_PREFIX)$*/6_detail_place.def,runs/place_$*.png,$@)

# The routed layout, after the last stage
$(PNR_REVISIONS:%=route-picture-%): route-picture-%: flow/picture.tcl
	$(call draw_layout,$(PNR_PREFIX)$*/final.def,runs/route_$*.png,$@)
