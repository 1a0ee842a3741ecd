# laypnr: no repairs against crosstalk
# Its repairs sharpen the edges of nets into and over hardened blocks against switching
# neighbours, which no limit of the specification asks for and which sign-off does not time.
# At the top that put about 10,000 buffers into the global routes and overflowed them.
set_signoff_parts -noise_cures 0

# laypnr: routing layers of named nets, pin access aside
proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# laypnr: hold repair mends the ends under the margin alone (hooks are sourced inside a
# procedure, so the setting is global)
# Without -hold_missed_only, its hold repair also pads ends that meet the margin, "too
# narrowly for coupling and variation" (RSZ-9495). At the top in release 1.2 that padding put
# 1,809 of the 2,768 hold buffers in on the global routes for 1,632 ends that met 5 ps. The
# constraints' derates hold the variation, and sign-off times no coupling.
set ::hold_repair_options {-hold_missed_only}
