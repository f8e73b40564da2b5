# OUTLINE
# flow/floorplan/outline.py writes DIE_AREA and CORE_AREA from the
# synthesized cell area and the macros, the partitions among them.
-include $(WORK_HOME)/outline.mk

# SCAN FLOPS
# Chains 0 to 3 run through the partitions in the RTL. The flow swaps the
# top's own flops for scan flops and stitches one chain for each clock here;
# chains 0 to 3 get their top flops after global placement. The top's hook
# guards the scan outputs of the chains named here before the shared script
# drops their ties.
SCAN_DIR := $(dir $(SAMPLER_DIR))scan
export POST_FLOORPLAN_TCL = $(SAMPLER_DIR)/scan_floorplan.tcl
export SCAN_CHAINS = 4 clk_core 5 clk_fill
# The reset synchronizers reset asynchronously and have no scan twin. Both
# stages of each sync_cell stay plain flops as well, so that no chain reaches
# a synchronizer and each keeps the same structure in every mode.
export SCAN_EXCLUDE = u_core_reset/* u_fill_reset/* u_fill_fifo/u_wr_gray_sync/* \
  u_fill_fifo/u_rd_gray_sync/* u_fill_fifo/u_core_alive_sync/*

# PINS, MACROS AND REGIONS
export FOOTPRINT_TCL = $(SAMPLER_DIR)/pins.tcl
export PIN_ORDER_FILE = $(SAMPLER_DIR)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(SAMPLER_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SAMPLER_DIR)/macro_halo.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL = $(SAMPLER_DIR)/pdn.tcl
