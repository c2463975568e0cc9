# ============================================================================
# backend_fastroute.tcl
# Global routing layers and capacity
# ============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Layers that keep another share of their tracks in reserve
if {[info exists ::env(ROUTING_UPPER_LAYERS)]} {
    foreach layer $::env(ROUTING_UPPER_LAYERS) {
        set_global_routing_layer_adjustment $layer $::env(ROUTING_UPPER_ADJUSTMENT)
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
