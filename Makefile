DESIGN      ?= design.json
TOP         := $(shell python3 scripts/design_field.py $(DESIGN) top)
$(if $(TOP),,$(error no top module in $(DESIGN)))

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC      := constraints/$(TOP)_func.sdc
EQ_DIR        := build/eq

# Parameter overrides for trials, such as JONES_LANES=2
SYNTH_PARAMS ?=

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth equiv clean-synth ci ci-eco ci-grade ci-benches FORCE

# SYNTHESIS
# The stamp is rewritten only when the content of an input changes, so the
# netlist follows content and never file dates
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(SYNTH_DIR)
	@python3 scripts/design_field.py $(DESIGN) files > $(SYNTH_DIR)/files.txt
	@python3 scripts/stamp.py $@ $(DESIGN) $$(cat $(SYNTH_DIR)/files.txt) $(FUNC_SDC) $(SYNTH_SCRIPT) \
	    -- "$(SYNTH_PARAMS)" "$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -f $@
	$(SYNTH_RUN) $(SYNTH_DIR) $(TOP) $(FUNC_SDC) $(SYNTH_DIR)/files.txt $(SYNTH_PARAMS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

clean-synth:
	rm -rf $(SYNTH_DIR)

# EQUIVALENCE
# Proves NETLIST (default the synthesized one) against the RTL
NETLIST ?= $(SYNTH_NETLIST)

equiv: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)
	@python3 scripts/design_field.py $(DESIGN) files > $(EQ_DIR)/files.txt
	$(EQUIV_RUN) $(NETLIST) $(EQ_DIR) $(TOP) $(EQ_DIR)/files.txt

# MUTANT PROOF
# Proves that the mutation of the input stage in MUTANT changes no output of
# the block, by k-induction over the front end
MUTANT ?= tests/mutant/held_state_on_accept.patch

.PHONY: mutant-proof word-proof
mutant-proof:
	bash tests/mutant/prove.sh $(MUTANT) build/mutant_proof

# The same for a mutant of the word registers, whose outputs need agree only
# while word_valid is high; WORD_TASKS picks the steps
WORD_TASKS ?= input hilbert grid resampler

word-proof:
	bash tests/mutant/prove_word.sh $(MUTANT) build/word_proof $(WORD_TASKS)

# CI
# The sign-off command's own checks of the sources, the model's self-checks,
# the ECO and grade levels' benches, the Python unit tests, then the flow
# through placement with its checks
SIGNOFF_CI_OUT := build/signoff_ci
SIGNOFF_CI_JOBS ?= 8

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT) -j $(SIGNOFF_CI_JOBS)
	python3 tests/model/run_all.py
	$(MAKE) ci-eco ci-grade
	$(MAKE) ci-benches
	python3 -m unittest discover -s tests/unit
	bash scripts/ci_flow.sh

# ECO 1 in CI: the patches still apply to the 1.0 sources and the patched
# model checks itself
ci-eco: eco-patches-apply
	cd $(ECO_SRC) && python3 tests/model/run_all.py

# The grade in CI: its patches apply to the release 1.1 sources, its bench
# entry is release 1.1's, and the added bench's vectors are its generator's
ci-grade: grade-patches-apply check-grade-bench xbench-vectors grade-span-proof

# The lock, design and bench checks of the ECO and grade levels, four at a
# time. The base grade level runs coverage too, which is where sign-off runs
# the added bench; both grade levels have the same design and bench.
CI_BENCH_LEVELS := $(TOP)_eco1 $(TOP)_revb_eco1 $(TOP)_g114 $(TOP)_revb_g114
CI_BENCH_JOBS   ?= 4
ci_bench_checks  = lock,design,bench$(if $(filter $(TOP)_g114,$(1)),$(comma)coverage)
comma           := ,

ci-benches: eco-source grade-source
	$(SIDE_BY_SIDE) $(foreach level,$(CI_BENCH_LEVELS),"$(level)=signoff run signoff/$(level).toml \
	    --only $(call ci_bench_checks,$(level)) --out $(SIGNOFF_CI_OUT)_$(level) -j $(CI_BENCH_JOBS)")

# BENCH AT THE SPEED GRADE'S CLOCK
# Both benches run every run on their RTL with clk_core at SPEED_PERIOD, so a
# bench frozen now is known to serve the faster grade
SPEED_PERIOD ?= 8.741
SPEED_DIR    := build/speed

.PHONY: bench-speed
bench-speed: eco-source
	python3 scripts/bench_period.py --design $(DESIGN) --config signoff/$(TOP).toml \
	    --period $(SPEED_PERIOD) --out $(SPEED_DIR)/base
	signoff run $(SPEED_DIR)/base/$(TOP).toml --only design,bench --out $(SPEED_DIR)/base/signoff -j $(SIGNOFF_CI_JOBS)
	python3 scripts/bench_period.py --design $(ECO_DESIGN) --config signoff/$(TOP)_eco1.toml \
	    --period $(SPEED_PERIOD) --out $(SPEED_DIR)/eco1
	signoff run $(SPEED_DIR)/eco1/$(TOP)_eco1.toml --only design,bench --out $(SPEED_DIR)/eco1/signoff -j $(SIGNOFF_CI_JOBS)

# TRIAL MUTANT DRAWS
# Mutants limited to one set of modules, seeds 1 to 7, on a copy of the
# patched sources; each set's survivor file in tests/mutant/ is rewritten
# from the draws. About an hour on 12 cores, so CI leaves it out.
TRIAL_SETS ?= eco1 fft span farrow writer
TRIAL_DIR  ?= build/trial/now
TRIAL_JOBS ?= 3

.PHONY: trial-mutants
trial-mutants: eco-source
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp -r $(ECO_SRC) $(TRIAL_DIR)/src
	python3 scripts/eco_design.py --root $(TRIAL_DIR)/src --out $(TRIAL_DIR)/design.json
	for set in $(TRIAL_SETS); do for seed in 1 2 3 4 5 6 7; do echo $$set $$seed; done; done | \
	    xargs -P $(TRIAL_JOBS) -L 1 sh -c 'python3 scripts/trial_mutants.py draw $$0 $$1 --work $(TRIAL_DIR)'
	for set in $(TRIAL_SETS); do \
	    python3 scripts/trial_mutants.py table $$set --work $(TRIAL_DIR) \
	        --before tests/mutant/$${set}_trial_survivors.txt > $(TRIAL_DIR)/$$set.txt || exit 1; \
	    cp $(TRIAL_DIR)/$$set.txt tests/mutant/$${set}_trial_survivors.txt; \
	done

FORCE:
include flow/backend.mk
include flow/views.mk
include flow/models.mk
include flow/eco.mk
include flow/grade.mk
