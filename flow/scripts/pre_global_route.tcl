# LAYER ADJUSTMENT
# The floorplan's adjustment keeps a share of every routing layer back for the detailed router.
# Along the SRAM edges a gcell has only three to five tracks on a vertical layer, and a quarter
# held back took the last one. GRT_LAYER_ADJUSTMENT sets the share for global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

# CLOCK GATES
# The tree stage keeps its cells out of timing repair. A gate's enable is a signal net, which the
# repair here buffers, and a load that may not be touched stops it (RSZ-3006), so the gates are
# released. Gate cloning is off in the route settings, so no gate is copied.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# SETUP MARGIN
# Global-route parasitics read the routed partition optimistic: run 30 read -25.3 ps of setup at
# global route and -72.9 ps (1,123 endpoints) on the extraction after detailed routing, where long
# signal and clock wires came out slower. The repair of this stage works to GRT_SETUP_MARGIN ps, so
# that the routed database reaches the ECO stage with few enough misses for it to repair. The
# clock tree's and the ECO's repairs keep the flow's margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
