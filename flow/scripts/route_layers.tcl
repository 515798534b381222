# ============================================================================
# route_layers.tcl : global-route capacity per layer
# ============================================================================

# The platform derates every layer by 0.25. The lane's guides then put 51%
# of M2's and 39% of M3's capacity in use against 4% of M5's, and detailed
# routing spent 2 h 46 min on the crowded lower layers (make-signoff-1).
# SOVA_LAYER_ADJUSTMENT derates the lower layers more and the upper less,
# and is set here, at global routing, so that placement does not read it.
foreach {layer adjustment} $::env(SOVA_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
