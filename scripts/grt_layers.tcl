# ============================================================================
# grt_layers.tcl : global route of a lane database under other adjustments
# ============================================================================
#
# GRT_DB is a routed or globally routed database of either level (for
# example the flow's 5_1_grt.odb, after its repair), GRT_ADJ a list of layer
# and adjustment pairs, GRT_LAYERS the routing layers (M2-M6 for the lane,
# M2-M7 for the top). The guides are built again, and the congestion report
# gives each layer's demand, to judge an adjustment before a detailed route.
# Nothing is written.
#
#   GRT_DB=.../5_1_grt.odb GRT_ADJ="M2 0.7 M3 0.6 M4 0.45 M5 0.1 M6 0.1" \
#       openroad -no_splash -threads 4 -exit scripts/grt_layers.tcl

read_db $::env(GRT_DB)
if {[info exists ::env(GRT_LAYERS)]} {
    set layers $::env(GRT_LAYERS)
} else {
    set layers M2-M6
}
set_routing_layers -clock $layers
set_routing_layers -signal $layers
foreach {layer adjustment} $::env(GRT_ADJ) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -verbose
puts "grt_layers: $::env(GRT_ADJ)"
