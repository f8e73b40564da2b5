# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again with
# the tree built, so that the port budgets follow the mean clock arrival.
export PRE_CTS_TCL = $(dir $(FILTER_PART_DIR))clock/cts_prepare.tcl
export POST_CTS_TCL = $(dir $(FILTER_PART_DIR))clock/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BUDGET_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# REPAIR MARGINS
# Hold inside the partition reads a few ps worse in flat timing than alone,
# so hold is repaired to 8 ps.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
