# Routing layers of the top for the global router and the repairs.
#
# Signals run on M2 to M7 and the trees on M4 to M7; over a slice, whose
# abstract blocks M1 to M6, only M7 is free. The global router counts the
# highest routing layer as blocked from above, and a layer blocked from above
# and below over a macro as blocked there too, so with M7 the highest layer it
# gave M7 no capacity over the slices (run R17: M7 had 414,877 of resource and
# no guide of R16 lay on M7 over a slice). M8 is therefore named as a routing
# layer with all of its capacity taken away: M7 over the slices counts, and no
# signal is given M8, which carries the power mesh. Detailed routing stays on
# M2 to M7 (route.tcl).
#
# The spine between the columns is the only channel where the walk buses can
# reach the slices' walk pins, and it binds: with 30% of M3 and 15% of M4 to M7
# held back for the detailed router, 50 extra iterations left 14 overflow at
# the spine's edges (run R18). M3 keeps 20%, M4 to M6 10% and M7 5%.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M6 0.1
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
