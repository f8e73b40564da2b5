export DESIGN_NAME = sampler
export DESIGN_NICKNAME = sampler
export PLATFORM = asap7

SAMPLER_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The partition's own files stay out, since its abstract stands in for it,
# all but the clock gate wrapper, which the fill FIFO's entries use too.
export VERILOG_FILES = $(filter-out $(filter-out rtl/clock_gate.sv, \
  $(shell scripts/design_files.py designs/filter_part.json files)), \
  $(shell scripts/design_files.py design.json files))
export SDC_FILE = $(SAMPLER_DIR)/func.sdc
# The flow leaves scan_en and scan_mode free, so that the shift paths between
# scan flops get their hold repair with the functional ones and the scan_mode
# net gets buffers. Sign-off's modes hold both.
export TEST_PORTS_FREE = 1

# PARTITION ABSTRACT
# The partition's flow writes one Liberty view a corner and the LEF.
PART_VIEWS ?= build/filter_part
export PART_LEF = $(PART_VIEWS)/filter_part.lef
export PART_SLOW_LIB = $(PART_VIEWS)/filter_part_slow.lib
export PART_FAST_LIB = $(PART_VIEWS)/filter_part_fast.lib
# The partition's database, whose scan chains the top's stitch counts.
PART_DB ?= build/filter_part/results/asap7/filter_part/base/6_final.odb

# LIBRARIES
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export GUIDE_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export GUIDE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(GUIDE_LEF) $(PART_LEF)
export ADDITIONAL_LIBS = $(GUIDE_LIB) $(PART_SLOW_LIB)

# CORNERS
# Synthesis maps at the slow corner. Every later stage times and repairs the
# slow and the fast corner together, with the guide macro's one view in both
# and the partition's own view at each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(GUIDE_LIB) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(GUIDE_LIB) $(PART_FAST_LIB)

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(SAMPLER_DIR)/synth.mk
include $(SAMPLER_DIR)/floorplan.mk
include $(SAMPLER_DIR)/place.mk
include $(SAMPLER_DIR)/cts.mk
include $(SAMPLER_DIR)/route.mk
