# The placer reads the same adjustments, so they are set only here, from
# MFU_LAYER_ADJUSTMENT (met1 to met4). met1 carries the rails and pin access.
foreach layer {met1 met2 met3 met4} adjustment $::env(MFU_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
