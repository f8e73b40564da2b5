# PLACEMENT
# The top's own logic covers a few percent of the free core, so the density
# only sets how tightly each module packs against its pins.
export PLACE_DENSITY = 0.50
# The congestion estimate puts nets that span the die, such as the chains
# between partitions, over the partitions' M1 to M6 blockage, and the
# routability loop then reverts without end. The top is sparse enough to
# place without it.
export GPL_ROUTABILITY_DRIVEN = 0
# The chains are reordered by location once the cells are placed. Their
# scan inputs lie at the west end of the south edge and their scan outputs
# at the east end. The top's hook orders chains 4 and 5 with the shared
# script and then appends a tail segment of clk_core flops to each of chains
# 0 to 3, which run through the partitions, so that the five clk_core chains
# are balanced; the partitions' chains are counted in their database.
export POST_GLOBAL_PLACE_TCL = $(SAMPLER_DIR)/scan_stitch.tcl
export SCAN_PORT_EDGE = south
export SCAN_TAIL_CHAINS = 0 1 2 3
export SCAN_TAIL_CLOCK = clk_core
export SCAN_REST_CHAIN = 4
export SCAN_PART_DB = $(PART_DB)
export POST_RESIZE_TCL = $(SAMPLER_DIR)/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(SAMPLER_DIR)/region_members.tcl
# Repair can leave a buffer over a partition, up to 61 um from the nearest
# free row, which is past the legaliser's stock reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {70 70}
# The wirelength improver after legalisation ignores regions and moved
# spine registers out of theirs, so it is left off.
export ENABLE_DPO = 0

# SLEW MARGIN
# As in the partition: repair after placement and after global routing aims
# 20% under the slew limit, since extraction reads slews above the estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
