# Detailed routing keeps to M2..M7 for signals (M8 and M9 carry power). The global router's
# extra layer in pre_global_route.tcl has no capacity, so no guide lies on M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
