# The placer reads the same adjustments, so they are set only here. met1 carries the
# rails and pin access. With 0.45, 0.35, 0.1 and 0.1 the first full-size global route
# kept 81 overflows in 43 gcells on met2 and met3, along the macros' pin edges, so
# met2 to met4 keep more of their tracks.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stock script's incremental routes after repair leave out -allow_congestion, so they
# stop on the overflow that the first route went on with; they take it here too.
rename global_route mfu_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  mfu_global_route {*}$args
}
