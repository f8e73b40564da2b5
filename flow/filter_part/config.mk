export DESIGN_NAME = filter_part
export DESIGN_NICKNAME = filter_part
export PLATFORM = asap7

FILTER_PART_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(shell scripts/design_files.py designs/filter_part.json files)
export SDC_FILE = $(FILTER_PART_DIR)/func.sdc

# LIBRARIES
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# Synthesis maps at the slow corner. Every later stage times and repairs the
# slow and the fast corner together, with the macro's one view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ROUTING LAYERS
# M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(FILTER_PART_DIR)/synth.mk
include $(FILTER_PART_DIR)/floorplan.mk
include $(FILTER_PART_DIR)/place.mk
include $(FILTER_PART_DIR)/cts.mk
include $(FILTER_PART_DIR)/route.mk
