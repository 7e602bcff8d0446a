# Sourced in the held route's routing step, with the listed nets in nets
# and the highest layer for their new wire in top. set_routing_layers
# bounds global routing only, and the router then laid new wire on M4 and
# M5; set_net_routing holds the listed nets to the layers given. The route
# runs without timing, since the scratch design has no constraints.
set_net_routing -layers M2-$top $nets
set detail_args {-no_timing}
