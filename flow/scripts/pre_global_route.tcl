# LAYER ADJUSTMENT
# The floorplan's adjustment keeps a share of every routing layer back for the detailed router.
# Along the SRAM edges a gcell has only three to five tracks on a vertical layer, and a quarter
# held back took the last one. GRT_LAYER_ADJUSTMENT sets the share for global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
