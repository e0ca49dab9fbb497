# The lane's data runs north and south, between the register file and the
# multiply-accumulate units and the store, so the vertical layers carry most
# of the demand. At the platform's 25% on every layer, global routing of the
# tree database left M3 at 93% of its resources with 83,499 overflows and M5
# at 70%, while M2, M4 and M6 stood at 55%, 39% and 31%. The vertical layers
# are derated less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# With overflow left, the router drops the clock tree's double-spaced rule
# from one clock net at a time and starts its ten iterations again, three
# rounds of 15 minutes for three of the 1,009 clock nets. The lane's clock
# nets are routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 935 "pre_global_route: non-default rule taken off $cleared clock nets"
