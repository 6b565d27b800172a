# ORFS synthesis settings for roia

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
design_json = $(shell /usr/bin/python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(PROJECT_DIR)/design.json)

export PLATFORM        = asap7
export DESIGN_NAME     = roia
export DESIGN_NICKNAME = roia

# sources
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(call design_json," ".join(d["files"])))
export SYNTH_HDL_FRONTEND = slang
LANE_CHANNELS            ?= 4
export VERILOG_TOP_PARAMS = LANE_CHANNELS $(LANE_CHANNELS)
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/roia_func.sdc

# The SDC may give its period through a variable, which the stock sed can't read.
export ABC_CLOCK_PERIOD_IN_PS = $(call design_json,round(d["clocks"][0]["period_ns"] * 1000))

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# mapping at the slow corner, LVT flops and clock buffers
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
