# conb_1 keeps one site free on either side when repair legalizes (see tie_padding.tcl)
source [file join [file dirname [info script]] tie_padding.tcl]

# The placer reads the same adjustments, so they are set only here, from
# MFU_LAYER_ADJUSTMENT (met1 to met4). met1 carries the rails and pin access.
foreach layer {met1 met2 met3 met4} adjustment $::env(MFU_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tree's nets carry a double-spacing rule, which the router gives up one net at a time,
# each after a round of extra iterations, while any gcell stays over: 53 rounds here. They
# route at the default rule instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The SRAM's LEF leaves a ring of 0.62 um inside its outline open on met1 and met2,
# where its layout has metal: on run flat6 the router put wires there, which gave 167
# met1 and met2 shorts, 1,409 LVS faults and 381 m1.2 and m2.2 markers of the kit's
# deck. Each macro's whole outline is blocked on met1 and met2; its pins lie on met3
# and met4.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {met1 met2} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# repair_design at this stage aims below the limits by the configured margins
set ::env(SLEW_MARGIN) $::env(MFU_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(MFU_GRT_CAP_MARGIN)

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
