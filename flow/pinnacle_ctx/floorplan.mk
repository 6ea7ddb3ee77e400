# OUTLINE
# Every dimension comes from the partition's LEF: a 5 um south strip, the four partitions in a
# row with 12 um channels, a 30 um band above them and a 3:1 die.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pinnacle_ctx/outline.tcl
export CORE_MARGIN = 1.08
export TOP_SOUTH_STRIP = 5
export TOP_NORTH_BAND = 30
export TOP_WEST_MARGIN = 5
export TOP_CHANNEL = 12

# SCAN AND MACROS
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pinnacle_ctx/macros.tcl
export MACRO_PLACE_HALO = 2 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pinnacle_ctx/pdn.tcl
# The strip under the partitions keeps its rails and one M5 strap pair every TOP_STRIP_STRAP_PITCH
# um, out of the way of the column pins, where the grid's straps at 1.8 um stood over about a
# quarter of them (flow/pinnacle_ctx/strip_straps.tcl).
export POST_PDN_TCL = $(FLOW_DIR)/pinnacle_ctx/strip_straps.tcl
export TOP_STRIP_STRAP_PITCH = 10.8
