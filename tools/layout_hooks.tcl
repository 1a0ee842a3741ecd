# laypnr's own commands behind the layout scripts' hooks

# routing layers of named nets, pin access aside
proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
