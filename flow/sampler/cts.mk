# CLOCK TREE
# The tree builder balances the partitions' clock pins against the top's
# registers with the insertion delay of the partitions' timing views. The
# guide macros join the register tree after it is built, and timing is
# repaired once the SDC has been read again with the tree in place.
export PRE_CTS_TCL = $(SAMPLER_DIR)/cts_prepare.tcl
export MACRO_CLOCK_TCL = $(dir $(SAMPLER_DIR))clock/cts_prepare.tcl
export POST_CTS_TCL = $(SAMPLER_DIR)/cts_finish.tcl
export CLOCK_FINISH_TCL = $(dir $(SAMPLER_DIR))clock/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BUDGET_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PART_CLOCK_MASTER = filter_part
export PART_CLOCK_PIN = clk_core
export PART_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# REPAIR MARGINS
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
