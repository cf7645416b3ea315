# SIMULATION
SIM            ?= poppy sim
SIM_THREADS    ?= 4

# SYNTHESIS
SYNTH          ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN       = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR            ?= laypnr

# EQUIVALENCE
EQUIV          ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_RUN       = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(EQUIV_THREADS) \
                  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_HINTS=$(SYNTH_DIR)/stages tools/equiv.sh
