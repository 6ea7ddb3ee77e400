# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tile_column/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# SCAN CHAINS
# Eight chains on core_clk, starting at scan_in[0].
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = core_clk 0 8

# GLOBAL PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# PORT BUFFERS
# Before the placement's repair, a port buffer more than PORT_BUFFER_SPAN um from its pin moves
# beside it, where the port budgets count it, an input buffer as PORT_BUFFER_CELL
# (flow/scripts/port_buffers.tcl).
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
export PORT_BUFFER_SPAN = 10
export PORT_BUFFER_CELL = BUFx12f
