# layer adjustments
# at the platform's 0.25 on every layer, global routing overflowed only on the vertical layers M3
# and M5, in the decode channel between the table columns (x 19 to 38 um, y 59 to 73 um), while M2
# carried 13% of its capacity, M4 21% and M6 17%. the vertical layers keep 5% back, which left no
# overflow after the repairs of this stage either. M2, where the cells' pins are reached, keeps
# 30% back and M4 and M6 the platform's 25%
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.25
