# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(dir $(FILTER_PART_DIR))place/post_global_place.tcl
export SCAN_STITCH_TCL = $(dir $(FILTER_PART_DIR))scan/scan_stitch.tcl

# REPAIR
# Setup is repaired right after the cells are sized for slew and load, ahead
# of detailed placement. Hold waits for the clock tree.
export POST_RESIZE_TCL = $(FILTER_PART_DIR)/repair_setup.tcl
