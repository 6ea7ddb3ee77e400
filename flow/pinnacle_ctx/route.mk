# GLOBAL ROUTE
# The strip under each column's context port holds its 534 pins, the partition's pins and the
# port and hold buffers, and the platform's reserve of 25% a layer left an overflow of 450 there
# (run 17). Global routing held back 10%, which on run 30's partition views left an overflow of one
# track on M2 and one on M4 after 30 rounds, in two gcells at the die's south edge under u_col0's
# context-response pins (GRT-0116, and the router's own advice GRT-0704 to go to 8%). It holds back
# 8%, which cleared the overflow in one extra round on the same placement.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENT = 0.08
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# REPAIR AT GLOBAL ROUTE
# Timing repair on global-route parasitics ran 45 minutes on the partition, ended at -58 ps and read
# -198 ps after the last reroute, no better than without it (run 15). It is left out, and the
# timing left after routing goes to the ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# The hook before global routing sets the repair's setup margin from this, for no repair here.
export GRT_SETUP_MARGIN = 0

# DETAILED ROUTE AND FILL
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's grid analysis.
# It is sourced by the finish stage's own hook (flow/scripts/final_connect.tcl).
export LEVEL_PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pinnacle_ctx/layer_rc.tcl
