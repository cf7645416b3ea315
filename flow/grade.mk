# SPEED GRADE 114
# Both revisions built again with clk_core at 8.741 ns. The grade's RTL is
# release 1.1's with the patches in g114/, applied to a copy under build/,
# and its bench is release 1.1's, entry for entry. Each revision of the
# grade places and routes from its own netlist, with the revision file
# flow/<revision>_g114.tcl.
GRADE_NAME      := g114
GRADE_DIR       := build/$(GRADE_NAME)
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_PATCHES   := $(GRADE_NAME)/rtl.patch
GRADE_DESIGN    := $(GRADE_DIR)/design.json
GRADE_PERIOD    := 8.741
GRADE_SDC       := constraints/$(TOP)_$(GRADE_NAME)_func.sdc
GRADE_SYNTH     := $(GRADE_DIR)/synth/$(TOP).v
GRADE_MAKE       = $(MAKE) PNR_NETLIST=$(GRADE_SYNTH) PNR_SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC)

.PHONY: grade-source grade-synth grade-patches-apply check-grade-bench \
        $(PNR_REVISIONS:%=place-%-$(GRADE_NAME)) $(PNR_REVISIONS:%=route-%-$(GRADE_NAME)) \
        $(PNR_REVISIONS:%=check-floorplan-%-$(GRADE_NAME)) $(PNR_REVISIONS:%=signoff-%-$(GRADE_NAME)) \
        $(PNR_REVISIONS:%=screen-%-$(GRADE_NAME)) compare-pins-$(GRADE_NAME) compare-pins-$(GRADE_NAME)-placed

$(GRADE_DIR)/src.sha: $(ECO_DESIGN) FORCE
	@python3 scripts/stamp.py $@ $(ECO_DESIGN) $(ECO_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) scripts/grade_design.py

$(GRADE_DESIGN): $(GRADE_DIR)/src.sha
	rm -rf $(GRADE_SRC)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -N -s -d $(GRADE_SRC) < $$patch || { echo "grade: $$patch does not apply to the release 1.1 sources"; exit 1; }; \
	done
	python3 scripts/grade_design.py --release $(ECO_DESIGN) --release-root $(ECO_SRC) --root $(GRADE_SRC) \
	    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC) --out $@

grade-source: $(GRADE_DESIGN)
grade-patches-apply: $(GRADE_DESIGN)
	@echo "grade: $(GRADE_PATCHES) apply to the release 1.1 sources"

# The grade's bench entry must be release 1.1's
check-grade-bench: $(GRADE_DESIGN)
	python3 scripts/compare_bench.py $(ECO_DESIGN) $(GRADE_DESIGN)

# The synthesis make call has this netlist as its own target, and its
# content stamp decides whether it runs
ifneq ($(SYNTH_DIR),$(GRADE_DIR)/synth)
$(GRADE_SYNTH): $(GRADE_DESIGN) FORCE
	$(MAKE) --no-print-directory DESIGN=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth FUNC_SDC=$(GRADE_SDC) synth
endif

grade-synth: $(GRADE_SYNTH)

# LAYOUT
$(PNR_REVISIONS:%=place-%-$(GRADE_NAME)): place-%-$(GRADE_NAME): $(GRADE_SYNTH)
	$(GRADE_MAKE) $(PNR_PREFIX)$*_$(GRADE_NAME)/6_detail_place.odb

$(PNR_REVISIONS:%=route-%-$(GRADE_NAME)): route-%-$(GRADE_NAME): $(GRADE_SYNTH)
	$(GRADE_MAKE) ROUTE_REV=$*_$(GRADE_NAME) route

# The first timing with the clock tree built and propagated, before routing
$(PNR_REVISIONS:%=screen-%-$(GRADE_NAME)): screen-%-$(GRADE_NAME): $(GRADE_SYNTH)
	$(GRADE_MAKE) ROUTE_REV=$*_$(GRADE_NAME) $(PNR_PREFIX)$*_$(GRADE_NAME)/7_cts.odb

$(PNR_REVISIONS:%=check-floorplan-%-$(GRADE_NAME)): check-floorplan-%-$(GRADE_NAME): $(GRADE_SYNTH)
	python3 scripts/check_floorplan.py --revision $*_$(GRADE_NAME) --netlist $(GRADE_SYNTH) \
	    $(PNR_PREFIX)$*_$(GRADE_NAME)/6_detail_place.def

$(PNR_REVISIONS:%=signoff-%-$(GRADE_NAME)): signoff-%-$(GRADE_NAME): $(GRADE_SYNTH)
	$(GRADE_MAKE) ROUTE_REV=$*_$(GRADE_NAME) signoff-revision

# KEPT PINS
# Each grade layout has its revision's 1.0 die and pins exactly, and the
# second revision's keeps the base's as 1.0 does. GRADE_PINS_STAGE picks the
# checkpoints compared, so that placed layouts can be compared in CI.
GRADE_PINS_STAGE ?= final
compare-pins-$(GRADE_NAME):
	$(if $(filter %_$(GRADE_NAME),$(ROUTE_REV)),,$(error ROUTE_REV names no revision of the grade))
	python3 scripts/compare_pins.py --same $(PNR_PREFIX)$(patsubst %_$(GRADE_NAME),%,$(ROUTE_REV))/$(GRADE_PINS_STAGE).def \
	    $(PNR_PREFIX)$(ROUTE_REV)/$(GRADE_PINS_STAGE).def
	$(if $(filter revb_%,$(ROUTE_REV)),python3 scripts/compare_pins.py --offset $(PIN_OFFSET) \
	    $(PNR_PREFIX)base_$(GRADE_NAME)/$(GRADE_PINS_STAGE).def $(PNR_PREFIX)$(ROUTE_REV)/$(GRADE_PINS_STAGE).def)

compare-pins-$(GRADE_NAME)-placed:
	$(MAKE) ROUTE_REV=base_$(GRADE_NAME) GRADE_PINS_STAGE=6_detail_place compare-pins-$(GRADE_NAME)
	$(MAKE) ROUTE_REV=revb_$(GRADE_NAME) GRADE_PINS_STAGE=6_detail_place compare-pins-$(GRADE_NAME)

# ADDED BENCH
# Sign-off runs the added bench only in coverage and mutants, so each grade
# level's configuration is copied with the added bench as the design's
# bench, and sign-off's bench and gate-level checks run it on the level's
# RTL, synthesized netlist and routed netlist.
XBENCH_LEVELS_DIR := build/xbench_levels
XBENCH_JOBS       ?= 4

.PHONY: xbench-levels xbench-mutants xbench-mutants-g114 xbench-vectors $(PNR_REVISIONS:%=xbench-level-%)

$(PNR_REVISIONS:%=xbench-level-%): xbench-level-%: $(GRADE_DESIGN)
	python3 scripts/extra_bench_level.py --design $(GRADE_DESIGN) \
	    --config signoff/$(TOP)$(patsubst _base,,_$*)_$(GRADE_NAME).toml --out $(XBENCH_LEVELS_DIR)/$*
	signoff run $(XBENCH_LEVELS_DIR)/$*/$(TOP)$(patsubst _base,,_$*)_$(GRADE_NAME).toml --only design,bench,gatesim \
	    -D layout=$(PNR_PREFIX)$*_$(GRADE_NAME)/final --out $(XBENCH_LEVELS_DIR)/$*/signoff -j $(XBENCH_JOBS) \
	    > $(XBENCH_LEVELS_DIR)/$*/signoff.log 2>&1; status=$$?; tail -4 $(XBENCH_LEVELS_DIR)/$*/signoff.log; \
	    test $$status -eq 0 && grep -q "^SIGNOFF PARTIAL" $(XBENCH_LEVELS_DIR)/$*/signoff.log \
	    && ! grep -q "^FAIL" $(XBENCH_LEVELS_DIR)/$*/signoff.log

xbench-levels: $(PNR_REVISIONS:%=xbench-level-%)

# The added bench passes on release 1.1's RTL and fails on each of its
# deliberate bugs there
xbench-mutants: eco-source
	bash tests/extra/check_mutants.sh

# The grade's own deliberate bugs, on a copy of the grade's sources
xbench-mutants-g114: grade-source
	SOURCE=$(GRADE_DIR) CONFIG=signoff/$(TOP)_g114.toml WORK=build/xbench/mutants_g114 \
	    bash tests/extra/check_mutants.sh tests/extra/mutants_g114/*.patch

# PROOFS OF THE GRADE'S SPAN CONTROL SURVIVORS
# Each patch is a trial survivor of the grade's own logic, and the task is
# its miter's comparison (tests/mutant/g114_span.sby)
GRADE_PROOFS := g114_span_job_record_wraps:job_record g114_span_own_jones_no_reset:own_reset

.PHONY: grade-span-proof
grade-span-proof: grade-source
	for proof in $(GRADE_PROOFS); do \
	    bash tests/mutant/prove_g114_span.sh tests/mutant/$${proof%%:*}.patch $${proof##*:} build/proof_g114 || exit 1; \
	done

# TRIAL MUTANT DRAWS ON THE GRADE
# As trial-mutants, on a copy of the grade's sources with both benches. Each
# set's file is tests/mutant/g114_SET_trial_survivors.txt, and a survivor
# that release 1.1's files list keeps its outcome there. About five hours
# at two draws of two jobs each.
GRADE_TRIAL_SETS ?= fft span farrow writer
GRADE_TRIAL_DIR  ?= build/trial/g114/now
GRADE_TRIAL_JOBS ?= 2

.PHONY: trial-mutants-g114
trial-mutants-g114: grade-source
	rm -rf $(GRADE_TRIAL_DIR)
	python3 scripts/trial_mutants.py source --level g114 --work $(GRADE_TRIAL_DIR)
	for set in $(GRADE_TRIAL_SETS); do for seed in 1 2 3 4 5 6 7; do echo $$set $$seed; done; done | \
	    xargs -P $(GRADE_TRIAL_JOBS) -L 1 sh -c 'python3 scripts/trial_mutants.py draw $$0 $$1 --level g114 --jobs 2 --work $(GRADE_TRIAL_DIR)'
	for set in $(GRADE_TRIAL_SETS); do \
	    file=tests/mutant/g114_$${set}_trial_survivors.txt; \
	    python3 scripts/trial_mutants.py table $$set --level g114 --work $(GRADE_TRIAL_DIR) \
	        $$(test -f $$file && echo --before $$file) > $(GRADE_TRIAL_DIR)/$$set.txt || exit 1; \
	    cp $(GRADE_TRIAL_DIR)/$$set.txt $$file; \
	done

# The committed vectors are the generator's
xbench-vectors:
	@mkdir -p build/xbench_vectors
	python3 tests/extra/gen_xbench.py --out build/xbench_vectors/ova_rx_xbench_vectors.svh
	cmp build/xbench_vectors/ova_rx_xbench_vectors.svh tests/extra/ova_rx_xbench_vectors.svh

# PICTURES
.PHONY: $(PNR_REVISIONS:%=route-picture-%-$(GRADE_NAME))
$(PNR_REVISIONS:%=route-picture-%-$(GRADE_NAME)): route-picture-%-$(GRADE_NAME): flow/picture.tcl
	$(call draw_layout,$(PNR_PREFIX)$*_$(GRADE_NAME)/final.def,runs/route_$*_$(GRADE_NAME).png,$@)
