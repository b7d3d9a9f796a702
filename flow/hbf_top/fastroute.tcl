# Share of each layer's tracks that global routing leaves to the detailed router. M2 also holds the
# cells' pins and the rails.
set ::hbf_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
dict for {layer adjustment} $::hbf_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
