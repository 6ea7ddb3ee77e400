# CLOCK TREE
# The partitions stay sinks of the tree, balanced against the clock latency of their timing views.
# The seam SRAMs leave the net before the tree and are fed from its leaves after it.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_CELLS = fakeram*
export MACRO_CLOCK_BUFFER_GAP = 3

# TIMING REPAIR AFTER THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# The top has about 8,000 cells, and each seam SRAM write-data pin needs a chain of hold buffers
# against the partitions' earliest outputs, more than the repair's default share of 20%.
export MAX_BUFFER_PERCENT = 100
