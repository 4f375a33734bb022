FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = biak_slu
export DESIGN_NICKNAME = biak_slu
export WORK_HOME = $(PROJECT_DIR)/build/flow

# Runs repeat only at a fixed thread count.
export NUM_CORES ?= 8

# SOURCES
ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
  RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
  export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
else
  export VERILOG_FILES = $(PROJECT_DIR)/rtl/slu_pkg.sv $(filter-out %/slu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
endif
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# The flow times func with scan_en switching, so shift paths get hold repair.
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export SLU_SCAN_EN_FREE = 1

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# RVT is named first, so flops and clock buffers are RVT. LVT and SLVT serve repair only.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# STAGES
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
