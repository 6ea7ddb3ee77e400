# CLOCK TREE
# The hooks take the SRAM clock pins off the net before the tree and feed them from its leaves
# after it. A BUFx12 tree in LVT (the first Vt) on an M5 wire estimate.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Each SRAM's own clock buffer stands this far (um) out from the clock pin's edge, past the halo.
export MACRO_CLOCK_BUFFER_GAP = 3
# The tree's buffers keep out of the rail past a row's last strap stack, beyond this margin (um).
export CLOCK_RAIL_END_MARGIN = 0.3
# Where the registers are balanced, each SRAM is clocked this far (ps) ahead of their mean arrival,
# against the 55 ps of hold on its inputs.
export MACRO_CLOCK_LEAD = 20
# The registers behind each clock gate are split into groups of at most this many within this half
# perimeter (um), each on a buffer of its own. One BUFx12f drives 32 registers and their wire in
# about 50 ps with a slew under 40 ps at the slow corner, on the placement estimate.
export CLOCK_GATE_LEAF_SINKS = 32
export CLOCK_GATE_LEAF_SPAN = 30
# A group buffer farther than this (um) from its gate's branch buffer is fed through a repeater.
export CLOCK_GATE_REPEAT_SPAN = 60
# The group buffers of one gate may arrive this far (ps) apart.
export CLOCK_GATE_SKEW = 10
# The tree is lined up on global-route parasitics, with the route's layer reserve.
export CLOCK_BALANCE_ROUTED = 1
export CLOCK_BALANCE_LAYERS = M2-M6

# TIMING REPAIR AFTER THE TREE
# The hook after the tree reads the constraints again, with the port budgets taken from the built
# tree, and repairs setup and hold at both corners. Hold keeps 10 ps for the top, where a block's
# hold reads a few ps worse than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
