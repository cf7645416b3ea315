include ../../../tools/tools.mk

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit_jones
RTL      := $(ROOT)/rtl
STDCELL  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SEED     ?= 1
VECTORS  := $(BUILD)/vectors
LANES    := 2 4 8

# SOURCES
JONES_SOURCES := $(addprefix $(RTL)/,jones_pkg.sv jones_lane.sv jones_norm.sv jones_sums.sv \
                 jones_format.sv jones_fifo.sv clock_gate.sv jones_unit.sv)
CELL_MODELS   := $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v
SRAM_MODELS   := $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
TB_SOURCES    := $(CELL_MODELS) $(SRAM_MODELS) $(RTL)/sram_1024x32.sv $(JONES_SOURCES) \
                 $(CURDIR)/jones_unit_tb.sv

all: lint read test synth

# LINT AND READ
lint:
	for lanes in 2 3 4 5 6 7 8; do \
	  timeout 120 verilator --lint-only -Wall -DFUNCTIONAL --top-module jones_unit -GJONES_LANES=$$lanes \
	    $(CURDIR)/kit_waivers.vlt $(JONES_SOURCES) -v $(CELL_MODELS) || exit 1; \
	done

read:
	mkdir -p $(BUILD)
	for lanes in $(LANES); do \
	  timeout 120 yosys -q -l $(BUILD)/read_jones_unit_$$lanes.log \
	    -p "read_liberty -lib $(SLOW_LIB); read_slang -G JONES_LANES=$$lanes $(JONES_SOURCES); \
	        hierarchy -top jones_unit" || exit 1; \
	done

# VECTORS
vectors:
	mkdir -p $(BUILD)
	timeout 600 python3 $(CURDIR)/jones_vectors.py --seed $(SEED) --out $(VECTORS) random limits

# Same stimulus with one expected bit flipped: the test must fail on it
vectors-corrupt:
	timeout 600 python3 $(CURDIR)/jones_vectors.py --seed $(SEED) --out $(BUILD)/corrupt --corrupt random

# SIMULATION
# sim-LANES-CASE-READY, READY being the percentage of cycles with m_res_tready high
SIM_DIR ?= $(BUILD)/sim

sim-%:
	$(eval FIELDS := $(subst -, ,$*))
	mkdir -p $(SIM_DIR)
	@cd $(SIM_DIR) && timeout 900 $(SIM) -DFUNCTIONAL --threads 1 --top jones_unit_tb --seed $(SEED) \
	  -G LANES=$(word 1,$(FIELDS)) +vectors=$(VECTOR_ROOT)/$(word 2,$(FIELDS)) +passes=2 \
	  +ready=$(word 3,$(FIELDS)) $(SIM_ARGS) $(TB_SOURCES) > $*.log 2>&1; \
	  status=$$?; grep -E '^pass|jones_unit_tb:' $*.log; tail -3 $*.log | grep -i error; \
	  grep -q ' 0 failed' $*.log && test $$status -eq 0

VECTOR_ROOT ?= $(VECTORS)
SIM_ARGS    ?=

RUNS := $(foreach lanes,$(LANES),sim-$(lanes)-random-100 sim-$(lanes)-limits-100 sim-$(lanes)-random-40 \
          sim-$(lanes)-limits-15)

# The other lane counts pack their products differently
RUNS += $(foreach lanes,3 5 6 7,sim-$(lanes)-random-100 sim-$(lanes)-limits-15)

test: vectors
	$(MAKE) $(RUNS)
	$(MAKE) SIM_ARGS=+reset_words=3001 SIM_DIR=$(BUILD)/sim_reset sim-4-random-40

# The corrupted run must end in failure
test-fails: vectors-corrupt
	! $(MAKE) VECTOR_ROOT=$(BUILD)/corrupt SIM_DIR=$(BUILD)/corrupt/sim sim-4-random-100

# SYNTHESIS AT THE SLOW CORNER
synth-%:
	mkdir -p $(BUILD)/synth_$*
	cd $(BUILD)/synth_$* && timeout 900 $(SYNTH) --top jones_unit -G JONES_LANES=$* --lib $(SLOW_LIB) \
	  --lef $(TECH_LEF) --sdc $(CURDIR)/jones_unit.sdc --same-polarity --threads 2 \
	  --stat jones_unit.stat -o jones_unit.v $(JONES_SOURCES) > jones_unit.log 2>&1 || (tail -30 jones_unit.log; false)
	grep -E 'FLOW-040' $(BUILD)/synth_$*/jones_unit.log

synth: $(addprefix synth-,$(LANES))

.PHONY: all lint read vectors vectors-corrupt test test-fails synth sim-% synth-%
