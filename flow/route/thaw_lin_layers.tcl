# GLOBAL ROUTE LAYERS
# The north strip's M6 overflowed at the platform's 25% reduction (GRT-0116, and GRT-0704 asked
# for 23%), so M6 gives up less of its capacity. Sourced ahead of global routing, since the
# floorplan's settings are kept in the database.
set_global_routing_layer_adjustment M6 0.10
