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
