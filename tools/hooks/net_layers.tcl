# NET LAYER RANGE
# OpenROAD has no layer range for single nets, and the router's set_net_routing gives one.
proc scb_net_layers { layers nets } {
  set_net_routing -layers $layers $nets
}
