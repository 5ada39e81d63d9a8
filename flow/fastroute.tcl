# The layer adjustments are set in flow/global_route_pre.tcl. Set here, they
# would be stored in the database and read by the routability mode of the
# global placer as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
