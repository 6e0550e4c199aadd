# GLOBAL ROUTING LAYER ADJUSTMENTS
# Shared by global routing and the ECO's global routing of the changed nets. Metal2 carries most pin
# access, so it keeps the most spare capacity: with 0.20 on Metal2 the detailed router's first pass
# left 39,963 violations, 25,000 of them on Metal2 (route-12), against 21,726 with 0.65 (route-10).
# The horizontal layers take the use of a fully routed chip, which in route-10 was Metal3 25% and
# Metal4 and Metal5 7% of their tracks. Route-10's 0.35 on Metal3 made the global routes detour
# beside the bank column's east edge, where every channel net leaves its channel eastwards: changed
# nets ran 1.36 times their pin boxes there, against 1.12 times with Metal3 at 0.10 (timing on the
# global routes 0.55 ns optimistic against 0.17 ns).
# With the repaired RTL the band beside the column ran out of room: on route-25's tree the first
# global routing read -1.28 ns with 0.65 and 0.10 and -0.96 ns with 0.50 and 0.0 (route-25m),
# and with every net routed again after each repair, the second repair ended at -0.93 ns against
# -1.24 ns with 0.65 and 0.10 (route-25mfa and route-25f, wires x1.2).
# Metal2 at 0.50 cost the detailed router too much: on route-26's global routing database (0.50 and
# 0.0) its first pass left 44,122 violations, the next two passes 21,601 and 21,564, and half of
# the third 18,884, at about 30 minutes a pass. Metal2 goes back to 0.65 for pin access; Metal3
# stays at 0.0 for the band beside the column.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
