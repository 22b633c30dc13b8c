# The copies' data nets and the decisions' way to the east pins cross the
# die, so the router and the repairs keep them on the thick upper layers.
set_net_routing -layers $long_net_layers $long_nets
