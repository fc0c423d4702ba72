# Routing settings of the RC fit case
set min_routing_layer M2
set max_routing_layer M6
set route_adjustments {}
