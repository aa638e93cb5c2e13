# layers
# Signals use met1 to met5. The macros block met1 to met4 over their area, so the channels
# between them carry most of the wires, and the lower layers keep room for pin access there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
