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
