# CLOCK TREE
# The builder clocks the top's own registers. The partitions and the seam SRAMs leave the net
# before it runs, and the hook after it feeds the partitions from a trunk of its own and balances
# the registers and SRAMs against the partitions' views.
export PRE_CTS_TCL = $(FLOW_DIR)/pinnacle_ctx/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/pinnacle_ctx/post_cts.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_CELLS = fakeram*
export MACRO_CLOCK_BUFFER_GAP = 3
# A trunk repeater every this many um, and each group buffer below the builder's tree clocks at
# most this many registers within this half perimeter (um).
export CLOCK_TRUNK_SPAN = 60
export CLOCK_LEAF_SINKS = 16
export CLOCK_LEAF_SPAN = 20

# CLOCK BALANCE
# The mean of the top's registers comes this far (ps) after the middle of the clock-tree paths of
# the partition view, at both corners on the placement estimate, and the seam SRAMs this far ahead
# of the partitions' earliest registers. The routed tree comes earlier than its estimate: in run 59
# the balance read the registers 7.0 ps (SS) and 5.2 ps (FF) before the partitions' middle after
# the tree, and 22.6 and 22.4 ps before it at sign-off. With the input budgets counting from the
# registers' mean, that put hold at FF 21.3 ps short on the partitions' response-ready inputs, and
# the ECO's hold cells on row-write data inputs cost up to 110 ps of setup at SS. The offset puts
# the routed registers at the partitions' middle.
export CLOCK_TOP_OFFSET = 22
export CLOCK_SRAM_LEAD = 20
# The registers' chains take stages that drive this much wire (um) beside compact ones, so that
# they meet the partitions at the fast corner as well (flow/pinnacle_ctx/post_cts.tcl). On run 36's
# placed top a 60 um stage took 0.66 of its slow delay at the fast corner, short of what one root
# needed, and a 100 um stage 0.70.
export CLOCK_WIRE_STAGE_SPAN = 100

# TIMING REPAIR AFTER THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# A port buffer into a partition that the setup repair resizes takes its former cell again where
# the partition pin keeps less than this hold slack (ps) at FF on the estimate
# (flow/pinnacle_ctx/post_cts.tcl).
export PORT_HOLD_ROOM = 30
# Timing repair copied a clock gate in run 18 and hung the copy on the scan enable without a
# buffer, which read 909 ps of slew there. No gate is copied.
export SKIP_GATE_CLONING = 1

# ELECTRICAL REPAIR
# After the tree, slew and capacitance are repaired with this share (%) of each limit left for
# routing. The flow's own SLEW_MARGIN would reach placement too.
export TOP_SLEW_MARGIN = 30
export TOP_CAP_MARGIN = 20
