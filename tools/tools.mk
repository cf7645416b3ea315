# SIMULATION
SIM            ?= poppy sim
SIM_THREADS    ?= 4

# SYNTHESIS
SYNTH          ?= gatesyn

# PLACE AND ROUTE
PNR            ?= laypnr

# EQUIVALENCE
EQUIV          ?= eqcheck
