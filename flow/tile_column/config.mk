# DESIGN
export DESIGN_NAME = tile_column
export PLATFORM = asap7
ifndef PROJECT_DIR
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow

include $(FLOW_DIR)/rtl.mk
export VERILOG_FILES ?= $(PARTITION_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_column.sdc

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partition's typical timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ROUTING LAYERS
# M1 carries the rails only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(FLOW_DIR)/tile_column/synth.mk
include $(FLOW_DIR)/tile_column/floorplan.mk
include $(FLOW_DIR)/tile_column/place.mk
include $(FLOW_DIR)/tile_column/cts.mk
include $(FLOW_DIR)/tile_column/route.mk
