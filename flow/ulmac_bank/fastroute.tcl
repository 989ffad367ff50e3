# Bank global route resources

# Derate M3 to M6 by 0.15 instead of the platform's 0.25
# The outer side's nets reach the logic through the 5.4 um channel west of
# the west SRAM and over the SRAM on M6. At 0.25 that channel overflowed by
# 65, while the whole bank used 43% of its resources.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.15

# Route clocks from M4 up
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
