# OUTLINE
# flow/floorplan/outline.py writes DIE_AREA and CORE_AREA from the
# synthesized cell area, at the start utilization of floorplan_targets.json.
-include $(WORK_HOME)/outline.mk

# SCAN FLOPS
export POST_FLOORPLAN_TCL = $(dir $(FILTER_PART_DIR))floorplan/post_floorplan.tcl
export SCAN_REPLACE_TCL = $(dir $(FILTER_PART_DIR))scan/scan_replace.tcl

# MACROS
# The rows stop 1.08 um (20 sites, 4 rows) short of each macro, which leaves
# the depth muxes and the hold buffers of the macro inputs close to the pins.
export MACRO_PLACEMENT_TCL = $(FILTER_PART_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(FILTER_PART_DIR)/macro_halo.tcl

# POWER GRID AND PINS
# Pins are placed once the grid exists, so they can keep clear of the M6
# straps.
export PDN_TCL = $(FILTER_PART_DIR)/pdn.tcl
export POST_PDN_TCL = $(FILTER_PART_DIR)/pins.tcl
