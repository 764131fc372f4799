# Router commands of its own, behind procedures that the layout scripts call

# Nets kept to a range of routing layers (such as Metal3-Metal4) by the
# global and detailed routers and the repairs
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
