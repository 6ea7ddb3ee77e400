# GLOBAL ROUTE
# Repair with global-route parasitics and five rounds of antenna repair are the flow's own. The
# hook after it writes the stage's timing at both corners and its area. The platform holds back
# 25% of each layer, which left an overflow of one track in gcells of three to five tracks along
# the SRAM edges after 15 rounds (see the run records), so global routing holds back 15%.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENT = 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# REPAIR AT GLOBAL ROUTE
# Timing repair on global-route parasitics ran 45 minutes on the partition, ended at -58 ps and read
# -198 ps after the last reroute, no better than without it (run 15). It is left out, and the
# timing left after routing goes to the ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE AND FILL
# Signals stay on M2 to M6 (the config's routing layers). Fill takes the platform's fillers and
# decaps of every Vt.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
