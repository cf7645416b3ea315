include ../../../tools/tools.mk

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit_control
RTL      := $(ROOT)/rtl
STDCELL  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SEED     ?= 1
MACROS   := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
MACRO_LIBS_SLOW := $(addprefix $(SRAM)/lib/,$(addsuffix _slow_1p08V_125C.lib,$(MACROS)))

# SOURCES
BRIDGE_SOURCES := $(addprefix $(RTL)/,reset_sync.sv reset_copy.sv sync_cell.sv sram_256x32.sv sram_256x16.sv \
                  reg_port.sv cfg_bridge.sv)
SPAN_SOURCES   := $(addprefix $(RTL)/,span_control.sv record_writer.sv)
TOP_SOURCES    := $(RTL)/jones_pkg.sv $(filter-out $(RTL)/jones_pkg.sv,$(wildcard $(RTL)/*.sv))
CELL_MODELS    := $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v
SRAM_MODELS    := $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(SRAM)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

all: lint read sim

# LINT AND READ
UNITS := reg_port cfg_bridge span_control record_writer

lint:
	for unit in $(UNITS); do \
	  timeout 120 verilator --lint-only -Wall --top-module $$unit $(RTL)/$$unit.sv || exit 1; \
	done
	timeout 300 verilator --lint-only -Wall -DFUNCTIONAL --top-module ova_rx $(CURDIR)/kit_waivers.vlt \
	  $(TOP_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) $(SRAM)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v

read:
	mkdir -p $(BUILD)
	for unit in $(UNITS); do \
	  timeout 120 yosys -q -l $(BUILD)/read_$$unit.log \
	    -p "read_slang $(RTL)/$$unit.sv; hierarchy -top $$unit" || exit 1; \
	done
	timeout 300 yosys -q -l $(BUILD)/read_ova_rx.log \
	  -p "read_liberty -lib $(SLOW_LIB) $(MACRO_LIBS_SLOW); read_slang $(TOP_SOURCES); hierarchy -top ova_rx"

# SIMULATION
sim: sim-bridge sim-span

sim-bridge:
	mkdir -p $(BUILD)
	cd $(BUILD) && timeout 600 $(SIM) -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top bridge_tb --seed $(SEED) \
	  +seed=$(SEED) $(SRAM_MODELS) $(BRIDGE_SOURCES) $(CURDIR)/bridge_tb.sv > bridge_tb.log 2>&1; \
	  status=$$?; tail -5 bridge_tb.log; grep -q ' 0 failed' bridge_tb.log && test $$status -eq 0

# Access latency at the top's register port; LATENCY_ARGS=+highest=6 shows it failing
sim-latency:
	mkdir -p $(BUILD)
	cd $(BUILD) && timeout 900 $(SIM) --timescale 1ns/1ps --top latency_tb --seed $(SEED) $(LATENCY_ARGS) \
	  $(TOP_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) $(SRAM)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	  $(CURDIR)/latency_tb.sv > latency_tb.log 2>&1; \
	  status=$$?; grep '^latency' latency_tb.log; test $$status -eq 0 && grep -q '^latency: every access' latency_tb.log

sim-span:
	mkdir -p $(BUILD)
	cd $(BUILD) && timeout 300 python3 $(CURDIR)/span_vectors.py --seed $(SEED) --out span_vectors.txt
	cd $(BUILD) && timeout 600 $(SIM) --timescale 1ns/1ps --threads 1 --top span_tb --seed $(SEED) \
	  +vectors=$(BUILD)/span_vectors.txt $(SPAN_SOURCES) $(CURDIR)/span_tb.sv > span_tb.log 2>&1; \
	  status=$$?; tail -5 span_tb.log; grep -q ' 0 failed' span_tb.log && test $$status -eq 0

# SYNTHESIS AT THE SLOW CORNER
synth-reg_port:      SOURCES := $(RTL)/reg_port.sv
synth-reg_port:      SDC := unit_reg.sdc
synth-cfg_bridge:    SOURCES := $(RTL)/cfg_bridge.sv
synth-span_control:  SOURCES := $(RTL)/span_control.sv
synth-record_writer: SOURCES := $(RTL)/record_writer.sv
synth-ova_rx:        SOURCES := $(TOP_SOURCES)
synth-ova_rx:        MACRO_LIBS := $(addprefix --lib ,$(MACRO_LIBS_SLOW))
synth-ova_rx:        SDC := top.sdc
SDC ?= unit_core.sdc

synth-%:
	mkdir -p $(BUILD)/synth_$*
	cd $(BUILD)/synth_$* && timeout 900 $(SYNTH) --top $* --lib $(SLOW_LIB) $(MACRO_LIBS) --lef $(TECH_LEF) \
	  --sdc $(CURDIR)/$(SDC) --same-polarity --threads 2 -o $*.v $(SOURCES) \
	  > $*.log 2>&1 || (tail -30 $*.log; false)
	grep -iE 'slack|cells' $(BUILD)/synth_$*/$*.log | tail -5

synth: synth-reg_port synth-cfg_bridge synth-span_control synth-record_writer synth-ova_rx

.PHONY: all lint read sim sim-bridge sim-span synth synth-%
