# ============================================================================
# route_layers.tcl : global-route capacity per layer
# ============================================================================

# SOVA_LAYER_ADJUSTMENT derates the lower layers more and the upper less
# than the platform's 0.25, since the lane's detailed routing spent hours on
# the crowded M2 and M3 (run record make-signoff), and the top's most of its
# demand sat on M2 (run record top-route). It is set here, at global routing,
# so that placement does not read it; the top's ECO reads it again for its
# incremental global route.
foreach {layer adjustment} $::env(SOVA_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
