# ============================================================================
# global_route.tcl : layer capacities for global routing
# ============================================================================

# Metal2 carries the way into most cell pins, and the detailed router slows
# down sharply where it is crowded, so global routing leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

