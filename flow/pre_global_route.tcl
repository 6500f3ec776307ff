# ----------------------------------------------------------------------
# pre_global_route.tcl   Routing capacity by layer
# ----------------------------------------------------------------------

# With the platform's 0.25 on every layer, global routing used 45% of M2
# and M3 with no overflow, but the first detailed routing pass left
# 22,629 violations, 16,400 of them on M2 (end-of-line keep-outs, shorts
# and spacing at the cell pins beside the M2 rails). M2 is given half its
# tracks and M3 two thirds, so that the longer connections go up. The
# placement reads these adjustments too, so they are set only here.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
