# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(dir $(FILTER_PART_DIR))place/post_global_place.tcl
export SCAN_STITCH_TCL = $(dir $(FILTER_PART_DIR))scan/scan_stitch.tcl

# REPAIR
# Setup is repaired right after the cells are sized for slew and load, ahead
# of detailed placement. Hold waits for the clock tree.
export POST_RESIZE_TCL = $(FILTER_PART_DIR)/repair_setup.tcl

# SLEW MARGIN
# Repair after placement and after global routing aims 20% under the slew
# limit: the global route estimate passed a 129-pin range table index net
# that extraction then put 5% over it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
