# ============================================================================
# grt_layers.tcl : global route of a lane database under other adjustments
# ============================================================================
#
# GRT_DB is a routed or globally routed lane database (for example the
# flow's 5_1_grt.odb, after its repair), GRT_ADJ a list of layer and
# adjustment pairs. The guides are built again on M2 to M6, and the congestion
# report gives each layer's demand, to judge an adjustment before a detailed
# route. Nothing is written.
#
#   GRT_DB=.../5_1_grt.odb GRT_ADJ="M2 0.7 M3 0.6 M4 0.45 M5 0.1 M6 0.1" \
#       openroad -no_splash -threads 4 -exit scripts/grt_layers.tcl

read_db $::env(GRT_DB)
set_routing_layers -clock M2-M6
set_routing_layers -signal M2-M6
foreach {layer adjustment} $::env(GRT_ADJ) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -verbose
puts "grt_layers: $::env(GRT_ADJ)"
