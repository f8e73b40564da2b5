# ROUTING
# Antennas are repaired after global routing and again after detailed
# routing, where the flow's stock loop checks them.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The router settles within a few iterations here, and the stock 64 only
# repeat the last ones without change.
export DETAILED_ROUTE_END_ITERATION = 12

# SLEW MARGIN AT GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(dir $(FILTER_PART_DIR))route/pre_global_route.tcl
export ROUTE_SLEW_MARGIN = 45
