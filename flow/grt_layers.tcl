# GLOBAL ROUTING LAYER ADJUSTMENTS
# Shared by global routing and the ECO's global routing of the changed nets. The fully routed chip
# of route-10 used Metal2 28%, Metal3 25%, Metal4 and Metal5 7% of their tracks. The earlier
# adjustments (Metal2 0.65, Metal3 0.35, Metal4 0.15, Metal5 0.10) held back far more than that,
# and the global routes then detoured beside the bank column's east edge, where every channel net
# leaves its channel: changed nets ran 1.36 times their pin boxes there, against 1.12 times with
# the values below, and timing on global routes read 0.55 ns optimistic against 0.17 ns. With these
# values the ECO routing of route-10 finished with no violation. Metal2 keeps a fifth of its tracks
# for pin access and Metal3 a tenth for the channel mouths.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
