include ../../../tools/tools.mk

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit_frontend
VECTORS  := $(BUILD)/vectors
RTL      := $(ROOT)/rtl
STDCELL  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SLOW_LIB := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_MODELS := $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v
CASES    := gap2 gap3 drops stop overrun random1 random2

# SOURCES
TRACKER_SOURCES := $(addprefix $(RTL)/,tracker_hilbert.sv tracker_cordic.sv tracker_grid.sv \
                   tracker_divider.sv phase_tracker.sv)
FARROW_SOURCES  := $(addprefix $(RTL)/,farrow_step.sv farrow_detector.sv farrow_resampler.sv)
INPUT_SOURCES   := $(RTL)/clock_gate.sv $(RTL)/adc_input.sv
FRONT_SOURCES   := $(INPUT_SOURCES) $(TRACKER_SOURCES) $(FARROW_SOURCES)

all: lint read test synth

# LINT AND READ
lint:
	timeout 120 verilator --lint-only -Wall -DFUNCTIONAL --top-module phase_tracker $(TRACKER_SOURCES)
	timeout 120 verilator --lint-only -Wall -DFUNCTIONAL --top-module farrow_resampler \
	  $(CURDIR)/kit_waivers.vlt $(FARROW_SOURCES)
	timeout 120 verilator --lint-only -Wall -DFUNCTIONAL --top-module adc_input \
	  $(CURDIR)/kit_waivers.vlt $(INPUT_SOURCES) -v $(CELL_MODELS)

read:
	mkdir -p $(BUILD)
	for top in adc_input phase_tracker farrow_resampler; do \
	  timeout 120 yosys -q -l $(BUILD)/read_$$top.log \
	    -p "read_liberty -lib $(SLOW_LIB); read_slang $(FRONT_SOURCES); hierarchy -top $$top" || exit 1; \
	done

# UNIT TEST
vectors:
	timeout 300 python3 $(CURDIR)/frontend_vectors.py $(VECTORS) $(CASES)

sim-%: vectors
	rm -f $(VECTORS)/$*.got
	cd $(VECTORS) && timeout 600 $(SIM) -DFUNCTIONAL --threads 2 --top tb_frontend \
	  -F $(CURDIR)/frontend.f $(CELL_MODELS) -f $(VECTORS)/$*.args > $*.log 2>&1 || (tail -20 $*.log; false)

test: $(addprefix sim-,$(CASES))
	python3 $(CURDIR)/frontend_compare.py $(VECTORS) $(CASES)

# SYNTHESIS AT THE SLOW CORNER
synth-tracker_grid:     SOURCES := $(RTL)/tracker_grid.sv
synth-tracker_hilbert:  SOURCES := $(RTL)/tracker_hilbert.sv
synth-tracker_cordic:   SOURCES := $(RTL)/tracker_cordic.sv
synth-tracker_divider:  SOURCES := $(RTL)/tracker_divider.sv
synth-farrow_detector:  SOURCES := $(RTL)/farrow_step.sv $(RTL)/farrow_detector.sv
synth-phase_tracker:    SOURCES := $(TRACKER_SOURCES)
synth-farrow_resampler: SOURCES := $(FARROW_SOURCES)
synth-adc_input:        SOURCES := $(INPUT_SOURCES)

synth-%:
	mkdir -p $(BUILD)/synth_$*
	cd $(BUILD)/synth_$* && timeout 900 $(SYNTH) --top $* --lib $(SLOW_LIB) --lef $(TECH_LEF) \
	  --sdc $(CURDIR)/unit.sdc --same-polarity --threads 2 --stat $*.stat -o $*.v $(SOURCES) \
	  > $*.log 2>&1 || (tail -30 $*.log; false)
	grep -E 'FLOW-040' $(BUILD)/synth_$*/$*.log

synth: synth-adc_input synth-phase_tracker synth-farrow_resampler

.PHONY: all lint read vectors test synth sim-% synth-%
