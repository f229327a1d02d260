# INCREMENTAL ROUTE CAPACITY
# The floorplan's 25% layer adjustment leaves a GCell over a slice's pin edge
# with one M2 track, and the ECO's hold buffers at that slice's inputs took
# it one track over, which stops the incremental global route (GRT-0232).
# The nets that the ECO changes are therefore routed on the full capacity of
# every layer. The detailed route, which routes every net again, resolves
# the local crowding, and the sign-off reads its markers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

source $::env(VRS_ECO_STEPS)
