# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pinnacle_ctx/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# SCAN CHAINS
# One chain on each clock, so that no chain needs a lockup latch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = core_clk 32 1 apb_pclk 33 1

# GLOBAL PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45

# The top's cells fill a few percent of the strip, channels and band. Buffers that the timing-driven
# passes keep from a half-spread placement came to nearly twice the top's own cell area, so they
# are only estimated here and repair_design runs on the final positions.
export GPL_KEEP_OVERFLOW = 0

# PORT BUFFERS
# The global placer leaves the top's port buffers over the partitions, and detailed placement
# then pushes each column's buffers into the 5 um south strip to one side or the other of their
# pins. In run 55 u_col0's context buffers went east (median 6.6 um from their pins, against
# 6.2 um west under u_col1), crowding the strip's horizontal tracks where its row write and CDEF
# buffers stand, and the global route overflowed there (3,436). So every port buffer moves first
# to the row edge under its pin (flow/scripts/port_buffers.tcl), and detailed placement spreads
# them about their pins. The top's input buffers are hold cells from buffer_ports and keep their
# cell (PORT_BUFFER_CELL names the same one); its output buffers take PORT_OUTPUT_BUFFER_CELL
# (flow/pinnacle_ctx/port_buffers.tcl).
export PRE_RESIZE_TCL = $(FLOW_DIR)/pinnacle_ctx/port_buffers.tcl
export PORT_BUFFER_SPAN = 1
export PORT_BUFFER_CELL = HB3xp67
export PORT_OUTPUT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
