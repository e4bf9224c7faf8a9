# ----------------------------------------------------------------------------
# fastroute.tcl -- global routing layers and capacity
# ----------------------------------------------------------------------------

# M2 and M3 take the pin access and carried two thirds of the wire in the
# first routed layout, with most detailed-routing violations at their line
# ends. Less of their capacity is offered, so that longer nets rise to M4 to
# M6, which carried a third of it, M6 only 4%.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25

# The tree stays on M4 and above, away from the pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
