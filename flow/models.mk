# MODELS AGAINST FLAT TIMING
# The Liberty models in $(VIEWS_PREFIX)<revision> against flat timing of the
# routed netlist and its parasitics under the same model SDC, at every corner
# and mode that has a model. Results go to $(MODELS_PREFIX)<revision>.
VIEWS_PREFIX     ?= build/views_
MODELS_PREFIX    ?= build/models_
MODELS_THREADS   ?= 4
MODELS_TOLERANCE ?= 15
MODELS_CORNERS   := slow typ fast
MODELS_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Names in the views folder, with % for the corner. A corner's own SPEF is
# taken where it exists, and the shift mode where it has a model. Of the SDC
# names the first that exists is read, and the timer leaves out its
# set_driving_cell as the models' writer does.
MODELS_NETLIST   ?= $(TOP).v
MODELS_SPEF      ?= $(TOP).spef
MODELS_SPEF_OWN  ?= $(TOP)_%.spef
MODELS_LIB_func  ?= $(TOP)_%.lib
MODELS_LIB_shift ?= $(TOP)_shift_%.lib
MODELS_SDC_func  ?= $(TOP)_model.sdc $(TOP)_func.sdc
MODELS_SDC_shift ?= $(TOP)_shift_model.sdc $(TOP)_shift.sdc

MODELS_REVISIONS := $(foreach level,_eco1 _g114,$(addsuffix $(level),$(or $(PNR_REVISIONS),base revb)))
MODELS_REVISIONS += $(or $(PNR_REVISIONS),base revb)

.PHONY: $(MODELS_REVISIONS:%=check-models-%)

# $(1) views folder, $(2) name pattern, $(3) corner
models_file = $(1)/$(subst %,$(3),$(2))

# $(1) views folder, $(2) SDC names
models_sdc = $(or $(firstword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))

# $(1) views folder
models_args = --netlist $(1)/$(MODELS_NETLIST) --top $(TOP) --spef $(1)/$(MODELS_SPEF) \
    $(foreach c,$(MODELS_CORNERS),$(if $(wildcard $(call models_file,$(1),$(MODELS_SPEF_OWN),$(c))), \
        --corner-spef $(c) $(call models_file,$(1),$(MODELS_SPEF_OWN),$(c)))) \
    $(foreach c,$(MODELS_CORNERS),--model func $(c) $(call models_file,$(1),$(MODELS_LIB_func),$(c))) \
    $(foreach c,$(MODELS_CORNERS),$(if $(wildcard $(call models_file,$(1),$(MODELS_LIB_shift),$(c))), \
        --model shift $(c) $(call models_file,$(1),$(MODELS_LIB_shift),$(c)))) \
    --sdc func $(call models_sdc,$(1),$(MODELS_SDC_func)) --sdc shift $(call models_sdc,$(1),$(MODELS_SDC_shift)) \
    --every-model-in $(1)

$(MODELS_REVISIONS:%=check-models-%): check-models-%:
	@mkdir -p $(MODELS_PREFIX)$*
	python3 scripts/check_models.py $(strip $(call models_args,$(VIEWS_PREFIX)$*)) \
	    --cell-liberty-dir $(MODELS_CELL_LIBS) --tolerance $(MODELS_TOLERANCE) \
	    --threads $(MODELS_THREADS) --out $(MODELS_PREFIX)$*
