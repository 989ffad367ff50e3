# Top level global route resources

# Derate M3 to M7 by 0.15 instead of the platform's 0.25
# The buses cross the 4 um channels between the banks on M4 and M6, and the
# banks leave the top only M7 above them.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# Route clocks from M4 up
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the non-default rule off the clock gates' own trees
# The tree builder gives the two nets below each of the 543 clock gates
# double spacing. With them, the router took the rule off one such net at a
# time, each followed by its extra iterations, and did not finish. The gates
# and their registers stand in the shared and LTE port regions. The trunks of
# clk_core and clk_reg keep their rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![regexp {_clk_(core|reg)$} [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Top global route: non-default rule taken off $cleared clock gate tree nets"
