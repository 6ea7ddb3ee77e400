# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# REPAIR AT GLOBAL ROUTE
# Timing repair on global-route parasitics ran 45 minutes on the partition, ended at -58 ps and read
# -198 ps after the last reroute, no better than without it (run 15). It is left out, and the
# timing left after routing goes to the ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE AND FILL
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's grid analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pinnacle_ctx/layer_rc.tcl
