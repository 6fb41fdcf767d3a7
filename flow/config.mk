export DESIGN_NAME = cirque_cep
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SOURCES
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS ?= 3
