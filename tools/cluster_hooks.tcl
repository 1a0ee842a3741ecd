# laypnr: no repairs against crosstalk
# Its repairs sharpen the edges of nets into and over hardened blocks against switching
# neighbours, which no limit of the specification asks for and which sign-off does not time.
# At the top that put about 10,000 buffers into the global routes and overflowed them.
set_signoff_parts -noise_cures 0

# laypnr: routing layers of named nets, pin access aside
proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
