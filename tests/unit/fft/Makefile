include ../../../tools/tools.mk

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit_fft
RTL      := $(ROOT)/rtl
STDCELL  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SEED     ?= 1
VECTORS  := $(BUILD)/vectors

# SOURCES
ENGINE_SOURCES := $(addprefix $(RTL)/,clock_gate.sv fft_addr.sv fft_twiddle.sv fft_butterfly.sv \
                  gate_unit.sv fft_engine.sv)
WRAPPERS       := $(addprefix $(RTL)/,sram_1024x32.sv sram_256x32.sv sram_256x16.sv)
CELL_MODELS    := $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v
SRAM_MODELS    := $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
CASES          := tone random edge

all: lint read sim synth sta

# LINT AND READ
lint:
	timeout 120 verilator --lint-only -Wall -DFUNCTIONAL --top-module fft_engine \
	  $(CURDIR)/kit_waivers.vlt $(ENGINE_SOURCES) $(WRAPPERS) -v $(CELL_MODELS)

read:
	mkdir -p $(BUILD)
	timeout 120 yosys -q -l $(BUILD)/read_fft_engine.log \
	  -p "read_liberty -lib $(SLOW_LIB); read_slang $(ENGINE_SOURCES); hierarchy -top fft_engine"

# VECTORS
vectors:
	mkdir -p $(BUILD)
	timeout 300 python3 $(CURDIR)/fft_vectors.py --seed $(SEED) --out $(VECTORS)

# SIMULATION
sim: sim-twiddle $(addprefix sim-,$(CASES))

sim-twiddle: vectors
	cd $(BUILD) && timeout 300 $(SIM) -DFUNCTIONAL --threads 1 --top fft_twiddle_tb --seed $(SEED) \
	  +vectors=$(VECTORS)/twiddle $(SRAM_MODELS) $(RTL)/sram_256x32.sv $(RTL)/fft_twiddle.sv \
	  $(CURDIR)/fft_twiddle_tb.sv > twiddle_tb.log 2>&1; \
	  status=$$?; tail -5 twiddle_tb.log; grep -q ' 0 failed' twiddle_tb.log && test $$status -eq 0

sim-%: vectors
	cd $(BUILD) && timeout 1200 $(SIM) -DFUNCTIONAL --threads 1 --top fft_engine_tb --seed $(SEED) \
	  +vectors=$(VECTORS)/$* $(CELL_MODELS) $(SRAM_MODELS) $(WRAPPERS) $(ENGINE_SOURCES) \
	  $(CURDIR)/fft_engine_tb.sv > engine_tb_$*.log 2>&1; \
	  status=$$?; tail -8 engine_tb_$*.log; grep -q ' 0 failed' engine_tb_$*.log && test $$status -eq 0

# SYNTHESIS AT THE SLOW CORNER
synth-fft_engine:    SOURCES := $(ENGINE_SOURCES)
synth-fft_butterfly: SOURCES := $(RTL)/fft_butterfly.sv
synth-gate_unit:     SOURCES := $(RTL)/gate_unit.sv

synth-%:
	mkdir -p $(BUILD)/synth_$*
	cd $(BUILD)/synth_$* && timeout 900 $(SYNTH) --top $* --lib $(SLOW_LIB) --lef $(TECH_LEF) \
	  --sdc $(CURDIR)/fft_engine.sdc --same-polarity --threads 2 --stat $*.stat -o $*.v $(SOURCES) \
	  > $*.log 2>&1 || (tail -30 $*.log; false)
	grep -iE 'cells|spare' $(BUILD)/synth_$*/$*.log

synth: synth-fft_engine synth-gate_unit

# STATIC TIMING OF THE UNIT NETLIST, IDEAL CLOCK
sta: synth-fft_engine
	cd $(BUILD)/synth_fft_engine && SLOW_LIB=$(SLOW_LIB) NETLIST=fft_engine.v TOP=fft_engine \
	  SDC=$(CURDIR)/fft_engine.sdc timeout 300 sta -no_splash -exit $(CURDIR)/unit_sta.tcl \
	  > sta.log 2>&1 || (tail -30 sta.log; false)
	grep -E 'worst slack|tns' $(BUILD)/synth_fft_engine/sta.log

.PHONY: all lint read vectors sim sim-twiddle sim-% synth synth-% sta
