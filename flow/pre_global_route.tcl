source [file join [file dirname [info script]] tie_padding.tcl]

# The placer reads the same adjustments, so the wider ones are set only here.
# met1 carries the rails and pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
