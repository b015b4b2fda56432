# ROUTING LAYERS
# Signals and clocks keep to M7; M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 is the only horizontal layer over the macros, and the via stacks under the M9 straps there
# already take a share of its tracks. At the stock 0.25 on every layer, 50 gcell edges over bank3
# and bank4 ran over; at 0.10 on M6 and M7, 14 did, each with free tracks left.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
