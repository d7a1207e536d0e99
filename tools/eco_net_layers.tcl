# The router's own per-net layer range, which its global and detailed routers both keep to
set_net_routing -layers $::env(ECO_LAYERS) [get_nets $eco_low]
