# GLOBAL ROUTE
# Repair with global-route parasitics and five rounds of antenna repair are the flow's own. The
# hook after it writes the stage's timing at both corners and its area. The platform holds back
# 25% of each layer, which left an overflow of one track in gcells of three to five tracks along
# the SRAM edges after 15 rounds (see the run records). With the M5 straps at 1.8 um over the SRAMs
# too, a reserve of 15% took 43 minutes of rounds at the tops of the CDEF and stripe stacks, and 10%
# took 14 rounds. With the SRAM grid's own straps at 5.4 um, 15% clears in 17 rounds and 10% in 10.
# Global routing holds back 10%, as at the top.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# REPAIR AT GLOBAL ROUTE
# The flow's repair with global-route parasitics fixes the slew and capacitance that the tree's hold
# buffers leave, and the last setup misses. On run 15's tree it ran 45 minutes for nothing (620
# failing endpoints), and run 16 left it out, which failed the sign-off slew limit on 272 pins.
export SKIP_INCREMENTAL_REPAIR = 0
# A cloned clock gate gets its enable and scan enable from unbuffered copies of their nets.
export SKIP_GATE_CLONING = 1
# The repair works to this setup margin (ps), for what detailed routing loses (run 30: 48 ps on
# the worst endpoint from global route to extraction).
export GRT_SETUP_MARGIN = 40

# DETAILED ROUTE AND FILL
# Signals stay on M2 to M6 (the config's routing layers). Fill takes the platform's fillers and
# decaps of every Vt.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
