# Routing layers
# The clock is kept off M2 and M3, close to the M5 resistance that it was estimated with. At the top,
# whose clock wires cross the partitions on M6 and M7 with no site for a repeater below them, the
# clock is kept on those two layers, which have about 60% of M4's and M5's resistance.
set clock_bottom [expr {$::env(TOP_LAYER) eq "M7" ? "M6" : "M4"}]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $clock_bottom-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
